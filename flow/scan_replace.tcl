# Scan flops in place of plain ones, before the grid is built
scan_replace
