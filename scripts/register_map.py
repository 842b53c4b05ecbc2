"""Register map of one revision, from the interface document's Registers section."""
import argparse
import csv
import io
import os
import re
import sys

DESIGN = "orontes_tm"
SECTION = "Registers"
REVISIONS = ("base", "lending")
REGISTER_HEADER = ["addr", "name", "type", "reset", "fields"]
TABLE_LIST_HEADER = ["table", "name", "index", "word"]
FIELD_HEADER = ["bits", "field", "meaning"]
ACCESS = {"RO", "RW", "WO"}
BORDER = re.compile(r"^=+( +=+)*\s*$")
FIELD_MARK = re.compile(r"(?:^|(?<=, ))\[(\d+)(?::(\d+))?\]\s*")


class MapError(Exception):
    pass


def is_underline(line, title, character=None):
    text = line.rstrip()
    if not text or len(set(text)) != 1 or text[0] not in "=-~^\"'`#*+.:_":
        return False
    if character is not None and text[0] != character:
        return False
    return bool(title.strip()) and len(text) >= len(title.rstrip())


def document_title(lines):
    for number in range(len(lines) - 1):
        if lines[number].strip():
            if is_underline(lines[number + 1], lines[number], "="):
                return lines[number].strip()
            break
    raise MapError("the document has no title line")


def section(lines, title):
    starts = [number for number in range(len(lines) - 1)
              if lines[number].rstrip() == title and is_underline(lines[number + 1], title)]
    if len(starts) != 1:
        raise MapError(f"expected one section '{title}', found {len(starts)}")
    start = starts[0]
    character = lines[start + 1].strip()[0]
    end = len(lines)
    for number in range(start + 2, len(lines) - 1):
        if lines[number].strip() and is_underline(lines[number + 1], lines[number], character):
            end = number
            break
    return start + 2, end


def columns(border):
    return [(match.start(), match.end()) for match in re.finditer(r"=+", border)]


def split_row(line, spans, number):
    cells = []
    for index, (start, end) in enumerate(spans):
        last = index == len(spans) - 1
        cells.append(line[start:].strip() if last else line[start:end].strip())
        if not last:
            margin = line[end:spans[index + 1][0]]
            if margin.strip():
                raise MapError(f"line {number + 1}: text '{margin.strip()}' between columns "
                               f"{index + 1} and {index + 2} (wrong column count?)")
    if line[:spans[0][0]].strip():
        raise MapError(f"line {number + 1}: text left of the table")
    return cells


def plain(text):
    return re.sub(r"``(.*?)``", r"\1", text)


def simple_table(lines, start, end):
    """Header and rows of the simple table whose top border is at start."""
    border = lines[start].rstrip()
    spans = columns(border)
    borders = [start]
    number = start + 1
    while len(borders) < 3:
        if number >= end:
            raise MapError(f"line {start + 1}: table has no closing border")
        line = lines[number].rstrip()
        if BORDER.match(line):
            if line != border:
                raise MapError(f"line {number + 1}: border differs from the table's top border")
            borders.append(number)
            if len(borders) == 2 and (number + 1 >= end or not lines[number + 1].strip()):
                raise MapError(f"line {start + 1}: table has no header row")
        number += 1
    groups = []
    for first, last in ((borders[0] + 1, borders[1]), (borders[1] + 1, borders[2])):
        rows = []
        for row_number in range(first, last):
            line = lines[row_number].rstrip("\n")
            if not line.strip():
                continue
            cells = split_row(line, spans, row_number)
            if cells[0]:
                rows.append((row_number + 1, cells))
            elif rows:
                previous = rows[-1][1]
                for index, cell in enumerate(cells):
                    if cell:
                        previous[index] = f"{previous[index]} {cell}".strip()
            else:
                raise MapError(f"line {row_number + 1}: continuation line without a row")
        groups.append(rows)
    header_rows, body = groups
    if len(header_rows) != 1:
        raise MapError(f"line {start + 1}: expected one header row, found {len(header_rows)}")
    header = [cell.lower() for cell in header_rows[0][1]]
    body = [(row_number, [plain(cell) for cell in cells]) for row_number, cells in body]
    return header, body, borders[2] + 1


def caption(lines, start, first):
    for number in range(start - 1, first - 1, -1):
        if lines[number].strip():
            return lines[number].strip()
    return ""


def integer(text, number, what):
    try:
        return int(text.replace("_", ""), 0)
    except ValueError:
        raise MapError(f"line {number}: {what} '{text}' is not a number") from None


def bit_range(text, width, number):
    match = re.fullmatch(r"(\d+)(?::(\d+))?", text)
    if not match:
        raise MapError(f"line {number}: bits '{text}' are not of the form N or N:M")
    high = int(match.group(1))
    low = int(match.group(2)) if match.group(2) is not None else high
    if high < low or high >= width:
        raise MapError(f"line {number}: bits {text} do not fit a {width}-bit word")
    return high, low


def check_overlap(ranges, what, number, complete_width=None):
    used = set()
    for high, low in ranges:
        bits = set(range(low, high + 1))
        if used & bits:
            raise MapError(f"line {number}: {what} has overlapping fields at bit {min(used & bits)}")
        used |= bits
    if complete_width is not None and used != set(range(complete_width)):
        missing = sorted(set(range(complete_width)) - used)
        raise MapError(f"line {number}: {what} leaves bits {missing[0]} to {missing[-1]} undescribed")


def register_fields(text, number):
    marks = list(FIELD_MARK.finditer(text))
    if not marks:
        return [("", text)]
    if marks[0].start() != 0:
        raise MapError(f"line {number}: text '{text[:marks[0].start()].strip()}' before the first field")
    fields = []
    for index, mark in enumerate(marks):
        stop = marks[index + 1].start() if index + 1 < len(marks) else len(text)
        description = text[mark.end():stop].strip().rstrip(",").strip()
        if not description:
            raise MapError(f"line {number}: field [{mark.group(0).strip()}] has no description")
        bits = mark.group(1) if mark.group(2) is None else f"{mark.group(1)}:{mark.group(2)}"
        fields.append((bits, description))
    check_overlap([bit_range(bits, 32, number) for bits, _ in fields], "register", number)
    return fields


def registers(rows, revision):
    result = []
    addresses = set()
    names = set()
    for number, (address, name, access, reset, fields) in rows:
        value = integer(address, number, "address")
        if not re.fullmatch(r"0x[0-9A-Fa-f]{3}", address) or value >= 1 << 12:
            raise MapError(f"line {number}: address '{address}' is not a 12-bit 0xNNN address")
        if not re.fullmatch(r"[A-Z][A-Z0-9_]*", name):
            raise MapError(f"line {number}: register name '{name}' is not an upper-case identifier")
        if access not in ACCESS:
            raise MapError(f"line {number}: type '{access}' is not one of {sorted(ACCESS)}")
        if reset != "--":
            integer(reset, number, "reset value")
        if not fields:
            raise MapError(f"line {number}: register {name} has no fields")
        if value in addresses or name in names:
            raise MapError(f"line {number}: register {name} at {address} is listed twice")
        addresses.add(value)
        names.add(name)

        only = re.match(r"(\w+) revision only\b[^:]*:\s*(\S.*)$", fields)
        if "revision only" in fields and (not only or only.group(1) not in REVISIONS):
            raise MapError(f"line {number}: cannot tell the revisions of {name} apart in '{fields}'")
        reserved = only is not None and only.group(1) != revision
        if only:
            fields = only.group(2)
        if reserved:
            result.append((value, name, "reserved", "0", [("31:0", "reserved, reads 0, writes ignored")]))
        else:
            result.append((value, name, access, reset, register_fields(fields, number)))
    if not result:
        raise MapError("the register table has no rows")
    return sorted(result)


def tables(table_list, field_tables):
    result = []
    numbers = set()
    for number, (table, name, index, word) in table_list:
        if not re.fullmatch(r"\d+", table):
            raise MapError(f"line {number}: table number '{table}' is not a number")
        if not re.fullmatch(r"[a-z]+", name) or not re.fullmatch(r"[a-z]+", index):
            raise MapError(f"line {number}: table name '{name}' or index '{index}' is not a word")
        width = re.match(r"(\d+) bits\b", word)
        if not width:
            raise MapError(f"line {number}: table {table}'s word does not begin with its width")
        if int(table) in numbers:
            raise MapError(f"line {number}: table {table} is listed twice")
        numbers.add(int(table))
        fields = []
        if int(table) in field_tables:
            field_number, rows = field_tables[int(table)]
            ranges = []
            for row_number, (bits, field, meaning) in rows:
                if not field or not meaning:
                    raise MapError(f"line {row_number}: field {bits} of table {table} has an empty column")
                ranges.append(bit_range(bits, int(width.group(1)), row_number))
                fields.append((bits, field, meaning))
            check_overlap(ranges, f"table {table}'s word", field_number, int(width.group(1)))
        result.append((int(table), name, index, word, fields))
    for table, (field_number, _) in field_tables.items():
        if table not in numbers:
            raise MapError(f"line {field_number}: field table of table {table}, which is not listed")
    return sorted(result)


def parse(path, revision):
    try:
        with open(path, encoding="utf-8") as source:
            lines = source.read().split("\n")
    except OSError as error:
        raise MapError(f"cannot read {path}: {error}") from None
    title = document_title(lines)
    first, end = section(lines, SECTION)

    register_rows = None
    table_list = None
    field_tables = {}
    number = first
    while number < end:
        if not BORDER.match(lines[number].rstrip()):
            number += 1
            continue
        header, rows, after = simple_table(lines, number, end)
        if header == REGISTER_HEADER and register_rows is None:
            register_rows = rows
        elif header == TABLE_LIST_HEADER and table_list is None:
            table_list = rows
        elif header == FIELD_HEADER:
            owner = re.fullmatch(r".*\(table (\d+)\):", caption(lines, number, first))
            if not owner:
                raise MapError(f"line {number + 1}: field table without a '(table N):' caption")
            if int(owner.group(1)) in field_tables:
                raise MapError(f"line {number + 1}: second field table of table {owner.group(1)}")
            field_tables[int(owner.group(1))] = (number + 1, rows)
        else:
            raise MapError(f"line {number + 1}: table with header {header} is not one of the "
                           f"register table, the table list or a table word's fields")
        number = after
    if register_rows is None:
        raise MapError(f"section {SECTION} has no register table with columns {REGISTER_HEADER}")
    if table_list is None:
        raise MapError(f"section {SECTION} has no table list with columns {TABLE_LIST_HEADER}")
    return title, registers(register_rows, revision), tables(table_list, field_tables)


def identifier(name):
    return re.sub(r"\W", "_", f"{DESIGN}_{name}").upper()


def write(path, text):
    temporary = path + ".new"
    with open(temporary, "w", encoding="utf-8", newline="") as output:
        output.write(text)
    os.replace(temporary, path)


def csv_text(banner, header, rows):
    text = io.StringIO()
    text.write(f"# {banner}\n")
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(header)
    writer.writerows(rows)
    return text.getvalue()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("revision", choices=REVISIONS)
    parser.add_argument("out_dir")
    parser.add_argument("--source", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "..", "doc", "interface.rst"))
    arguments = parser.parse_args()
    if not os.path.isdir(arguments.out_dir):
        raise MapError(f"output folder {arguments.out_dir} does not exist")

    title, register_map, table_map = parse(arguments.source, arguments.revision)
    banner = (f"Generated by scripts/register_map.py from {title}, section {SECTION}, "
              f"{arguments.revision} revision")

    rows = []
    for address, name, access, reset, fields in register_map:
        for bits, description in fields:
            rows.append([f"0x{address:03X}", name, access, reset, bits, description])
    registers_csv = os.path.join(arguments.out_dir, f"{DESIGN}_registers.csv")
    write(registers_csv, csv_text(banner, ["address", "name", "access", "reset", "bits", "description"], rows))

    rows = []
    for table, name, index, word, fields in table_map:
        rows.append([table, name, index, "", "", word])
        for bits, field, meaning in fields:
            rows.append([table, name, index, bits, field, meaning])
    tables_csv = os.path.join(arguments.out_dir, f"{DESIGN}_tables.csv")
    write(tables_csv, csv_text(banner, ["table", "name", "index", "bits", "field", "description"], rows))

    guard = identifier("registers_h")
    header = [f"/* {banner} */", f"#ifndef {guard}", f"#define {guard}", "", "/* Word addresses on reg_addr */"]
    header += [f"#define {identifier(name)} 0x{address:03X}"
               for address, name, access, _, _ in register_map if access != "reserved"]
    header += ["", "/* Table numbers in TBL_CMD */"]
    header += [f"#define {identifier('table_' + name)} {table}" for table, name, _, _, _ in table_map]
    header += ["", "#endif", ""]
    header_file = os.path.join(arguments.out_dir, f"{DESIGN}_registers.h")
    write(header_file, "\n".join(header))

    for path in (registers_csv, tables_csv, header_file):
        print(f"register_map: wrote {path}")


if __name__ == "__main__":
    try:
        main()
    except MapError as error:
        print(f"register_map: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
