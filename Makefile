# Orontes-TM build: ORFS stages behind content hashes, CI checks, sign-off

FLOW_HOME ?= /opt/orfs/flow
WORK := build/flow
RESULTS := $(WORK)/results/sky130hd/orontes_tm/base
REPORTS := $(WORK)/reports/sky130hd/orontes_tm/base
STAMPS := $(WORK)/stamps
# The flow's own make runs its steps one at a time (-j1), also under make -j.
# Each SDC that a stage writes beside its database has a rule of its own that
# names the database, so that under make -j a stamp that reads it waits for
# that stage.
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_LIBS := $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,\
  $(foreach corner,slow fast,$(WORK)/lib/$(macro)_$(corner).lib) $(WORK)/lib/$(macro).lef)
SDC := constraints/flow.sdc constraints/func.sdc constraints/shift.sdc

# Lending revision's work folders
ECO_HOME := build/eco
ECO_FLOW := $(ECO_HOME)/flow
ECO_NETLIST := $(ECO_FLOW)/results/sky130hd/orontes_tm/base/1_2_yosys.v
ECO_LAYOUT := $(ECO_HOME)/layout
# The routed repair's folder, and the closure round's, which holds the
# revision's final database, netlist, parasitics and GDS
ECO_REPAIRED := $(ECO_HOME)/final
ECO_FINAL := $(ECO_HOME)/closure
ECO_STAMPS := $(ECO_HOME)/stamps
ECO_SIGNOFF_LOGS := build/signoff_scripts/eco

.PHONY: all synth floorplan global_place place ci ci-flow scan-sim cts grt route timing_repair finish signoff views power-report FORCE
all: place

# A stage runs again when the content of its inputs changes: each stamp is
# rewritten only when the hashes differ, and the stage depends on the stamp.
# The stamps go in $(STAMPS) unless a third argument names another folder.
define stamp
$(or $(3),$(STAMPS))/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Run-time SRAM Liberty and LEF
$(SRAM_LIBS) &: FORCE
	@sh flow/sram_views.sh $(WORK)/lib

# Synthesis
$(eval $(call stamp,synth,design.json $(RTL) flow/config.mk flow/sram_views.sh $(SRAM_LIBS)))
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	$(ORFS) clean_synth synth
synth: $(RESULTS)/1_synth.odb

# Floorplan: outline, scan flops, macros, pins, taps, grid
# Synthesis reads no constraint (the clock period for ABC is in the config),
# so a changed SDC starts the flow here, copied in as synthesis would have.
FLOORPLAN_TCL := flow/outline.tcl flow/scan_replace.tcl flow/macros.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl
$(eval $(call stamp,floorplan,$(RESULTS)/1_synth.odb $(SDC) $(FLOORPLAN_TCL) flow/config.mk))
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	cp constraints/flow.sdc $(RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan
$(RESULTS)/2_floorplan.sdc: $(RESULTS)/2_floorplan.odb ;
floorplan: $(RESULTS)/2_floorplan.odb

# Global placement and scan stitching
# The placement stages read the floorplan's SDC, which the database leaves out.
$(eval $(call stamp,global_place,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/pre_global_place.tcl flow/post_global_place.tcl flow/scan_stitch.tcl flow/sram_buffers.tcl flow/config.mk))
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
global_place: $(RESULTS)/3_3_place_gp.odb

# Repair and detailed placement
$(eval $(call stamp,place,$(RESULTS)/3_3_place_gp.odb $(RESULTS)/2_floorplan.sdc flow/config.mk))
$(RESULTS)/3_place.odb: $(STAMPS)/place.sum
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
$(RESULTS)/3_place.sdc: $(RESULTS)/3_place.odb ;
place: $(RESULTS)/3_place.odb

# CI: sign-off's function checks and the four-state reset simulation beside
# the flow through global placement (scripts/ci.sh), which ends in the
# placed-design checks and sign-off's early run
ci:
	bash scripts/ci.sh

ci-flow: $(RESULTS)/3_3_place_gp.odb
	sh scripts/check_bank_register.sh $(RESULTS)/1_2_yosys.v
	sh scripts/check_constraints.sh $(RESULTS)/3_3_place_gp.odb $(REPORTS)/ci
	openroad -no_init -no_splash -exit -threads 4 -python scripts/check_floorplan.py \
	  $(RESULTS)/3_3_place_gp.odb > $(REPORTS)/ci/floorplan.log 2>&1; \
	  status=$$?; grep -v '^swig/python' $(REPORTS)/ci/floorplan.log; exit $$status
	bash scripts/scan_shift.sh $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/orontes_tm.toml --early $(RESULTS)/3_3_place_gp.odb

# Scan shift simulation of the placed netlist through every chain
scan-sim: $(RESULTS)/3_place.odb
	bash scripts/scan_shift.sh $(RESULTS)/3_place.odb

# Clock tree: the SRAMs' clock pins join the register tree, and the SDC is read
# again before repair (flow/pre_cts.tcl, flow/post_cts.tcl)
$(eval $(call stamp,cts,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(SDC) flow/pre_cts.tcl flow/post_cts.tcl flow/tie_padding.tcl flow/config.mk))
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(ORFS) do-4_1_cts do-4_cts
cts: $(RESULTS)/4_cts.odb

# Global routing
$(eval $(call stamp,grt,$(RESULTS)/4_cts.odb flow/pre_grt.tcl flow/post_grt.tcl flow/tie_padding.tcl flow/config.mk))
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sum
	$(ORFS) do-5_1_grt
grt: $(RESULTS)/5_1_grt.odb

# Detailed routing, kept as 5_2_route_drt.odb
$(eval $(call stamp,route,$(RESULTS)/5_1_grt.odb flow/pre_drt.tcl flow/pre_grt.tcl flow/tie_padding.tcl flow/config.mk))
$(RESULTS)/5_2_route_drt.odb: $(STAMPS)/route.sum
	$(ORFS) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $@

# Clock balance on the detailed route (scripts/clock_balance.tcl): the tree's
# delay cells sized again against the kit's extraction, maximum RC for the
# slow corner and minimum for the fast one, each extracted in a run of its
# own; it writes 5_2_route.odb, which the flow's filler stage reads. The run
# target pipes the log through tee, so the stage checks that the database
# was written.
RCX_KIT = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
ROUTE_THREADS = $(or $(NUM_CORES),8)
$(eval $(call stamp,clock_balance,$(RESULTS)/5_2_route_drt.odb $(SDC) scripts/clock_balance.tcl scripts/incremental_route.tcl scripts/eco_ripup.tcl scripts/extract_spef.tcl flow/pre_grt.tcl flow/tie_padding.tcl flow/config.mk))
$(RESULTS)/5_route.odb: $(STAMPS)/clock_balance.sum
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_clock_balance_*.spef
	for corner in max min; do \
	  EXTRACT_ODB=$(RESULTS)/5_2_route_drt.odb EXTRACT_SPEF=$(RESULTS)/5_2_clock_balance_$$corner.spef \
	  RCX_RULES=$(RCX_KIT).$$corner.calibre openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	    scripts/extract_spef.tcl > $(WORK)/5_2_clock_balance_extract_$$corner.log 2>&1 || exit 1; \
	done
	BALANCE_SPEF_SLOW=$(abspath $(RESULTS)/5_2_clock_balance_max.spef) BALANCE_SPEF_FAST=$(abspath $(RESULTS)/5_2_clock_balance_min.spef) \
	  $(ORFS) run RUN_SCRIPT=$(abspath scripts/clock_balance.tcl) RUN_LOG_NAME_STEM=5_2_clock_balance
	test -s $(RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
$(RESULTS)/5_route.sdc: $(RESULTS)/5_route.odb ;
route: $(RESULTS)/5_route.odb

# Timing repair round on the routed database (scripts/timing_repair.tcl):
# repair against the kit's extraction, maximum RC for the slow corner and
# minimum for the fast one, each extracted in a run of its own, with the
# nets that repair touches estimated from their placement, then incremental
# routing and a diode at each gate that the rerouted nets leave over the
# antenna ratio. It writes 5_4_timing_repair.odb beside the detailed route,
# and the finishing stage still reads the detailed route. The flow's run
# target pipes the log through tee, so the stage checks that the database
# was written.
REPAIR_THREADS = $(ROUTE_THREADS)
$(eval $(call stamp,timing_repair,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(SDC) scripts/timing_repair.tcl scripts/repair_common.tcl scripts/extract_spef.tcl flow/pre_grt.tcl flow/tie_padding.tcl flow/config.mk))
$(RESULTS)/5_4_timing_repair.odb: $(STAMPS)/timing_repair.sum
	rm -f $@ $(RESULTS)/5_4_timing_repair.sdc $(RESULTS)/5_4_timing_repair_*.spef
	EXTRACT_ODB=$(RESULTS)/5_route.odb EXTRACT_SPEF=$(RESULTS)/5_4_timing_repair_slow.spef RCX_RULES=$(RCX_KIT).max.calibre \
	  openroad -no_init -no_splash -exit -threads $(REPAIR_THREADS) scripts/extract_spef.tcl > $(WORK)/5_4_timing_repair_extract_slow.log 2>&1
	EXTRACT_ODB=$(RESULTS)/5_route.odb EXTRACT_SPEF=$(RESULTS)/5_4_timing_repair_fast.spef RCX_RULES=$(RCX_KIT).min.calibre \
	  openroad -no_init -no_splash -exit -threads $(REPAIR_THREADS) scripts/extract_spef.tcl > $(WORK)/5_4_timing_repair_extract_fast.log 2>&1
	REPAIR_SPEF_SLOW=$(abspath $(RESULTS)/5_4_timing_repair_slow.spef) REPAIR_SPEF_FAST=$(abspath $(RESULTS)/5_4_timing_repair_fast.spef) \
	  $(ORFS) run RUN_SCRIPT=$(abspath scripts/timing_repair.tcl) RUN_LOG_NAME_STEM=5_4_timing_repair
	test -s $@ && test -s $(RESULTS)/5_4_timing_repair.sdc
timing_repair: $(RESULTS)/5_4_timing_repair.odb

# Metal fill, the final database, netlist, parasitics and GDS
$(eval $(call stamp,finish,$(RESULTS)/5_route.odb flow/config.mk))
$(RESULTS)/6_final.gds: $(STAMPS)/finish.sum
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
finish: $(RESULTS)/6_final.gds

# Sign-off from a clean checkout: both revisions to GDS, the command in both
# modes and the project's own scripts on each final database. The two
# revisions go side by side (make -j2): the revision's ECO starts once the
# base's route is done, while the base finishes and is signed off, and each
# sign-off run takes 7 cores unless SIGNOFF_JOBS says otherwise. The target
# fails if either revision does.
signoff:
	@status=0; \
	SIGNOFF_JOBS=$${SIGNOFF_JOBS:-7} $(MAKE) --no-print-directory -j2 signoff-base signoff-eco || status=1; \
	echo "base: $$(tail -n 1 build/signoff_scripts/signoff.log 2>/dev/null)"; \
	echo "lending revision: $$(tail -n 1 $(ECO_SIGNOFF_LOGS)/signoff.log 2>/dev/null)"; \
	exit $$status

signoff-base: $(RESULTS)/6_final.gds
	bash scripts/signoff.sh

# The revision's [frozen] table starts from the base's final database
signoff-eco: $(ECO_FINAL)/6_final.gds $(RESULTS)/6_final.gds
	@mkdir -p $(ECO_SIGNOFF_LOGS)
	@failed=0; \
	signoff run signoff/orontes_tm.toml -D variant=eco --record -j "$${SIGNOFF_JOBS:-12}" \
	  > $(ECO_SIGNOFF_LOGS)/signoff.log 2>&1 || failed=$$((failed + 1)); \
	bash scripts/scan_shift.sh $(ECO_FINAL)/6_final.odb > $(ECO_SIGNOFF_LOGS)/scan_shift.log 2>&1 || failed=$$((failed + 1)); \
	tail -n 1 $(ECO_SIGNOFF_LOGS)/scan_shift.log; \
	bash scripts/clock_tree_check.sh $(ECO_FINAL)/6_final.odb $(ECO_FLOW)/lib $(ECO_SIGNOFF_LOGS) \
	  > $(ECO_SIGNOFF_LOGS)/clock_tree.log 2>&1 || failed=$$((failed + 1)); \
	grep -v '^clock_tree_check.sh' $(ECO_SIGNOFF_LOGS)/clock_tree.log; \
	openroad -no_init -no_splash -exit -threads 4 -python scripts/utilization.py $(ECO_FINAL)/6_final.odb \
	  > $(ECO_SIGNOFF_LOGS)/utilization.log 2>&1 || failed=$$((failed + 1)); \
	grep '^utilization:' $(ECO_SIGNOFF_LOGS)/utilization.log; \
	echo "lending revision: $$(tail -n 1 $(ECO_SIGNOFF_LOGS)/signoff.log) ($$failed of its checks and scripts failed)"; \
	test $$failed -eq 0

# Hand-off views of each revision: GDS, LEF abstract, Liberty per corner,
# netlist, SPEF at maximum and minimum RC, SDC per mode, register map
views: $(RESULTS)/6_final.gds $(ECO_FINAL)/6_final.gds
	bash scripts/views.sh build/views/base $(RESULTS) $(WORK)/lib base
	bash scripts/views.sh build/views/lending $(ECO_FINAL) $(ECO_FLOW)/lib lending

# Power of each revision by part and by unit, from its sign-off report and
# final netlist (scripts/power_breakdown.py)
power-report:
	mkdir -p build/power
	python3 scripts/power_breakdown.py build/signoff/orontes_tm-base $(RESULTS)/6_final.v --output build/power/base.rst
	python3 scripts/power_breakdown.py build/signoff/orontes_tm-eco $(ECO_FINAL)/6_final.v --output build/power/lending.rst

# Lending revision: a copy of rtl/ under build/eco with eco/lending_rule.patch
# applied, which must apply exactly, and the revision's design file for
# sign-off's variant eco (signoff/orontes_tm-eco.toml). eco-synth runs the
# flow's synthesis on that copy, in a work folder of its own.

.PHONY: eco-rtl eco-synth eco signoff-base signoff-eco
eco-rtl:
	rm -rf $(ECO_HOME)/rtl $(ECO_HOME)/design.json
	mkdir -p $(ECO_HOME)
	cp -r rtl $(ECO_HOME)/rtl
	patch -p1 -d $(ECO_HOME) --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  < eco/lending_rule.patch > $(ECO_HOME)/patch.log || { cat $(ECO_HOME)/patch.log; exit 1; }
	@if grep -E 'offset|fuzz|Reversed' $(ECO_HOME)/patch.log; then echo "eco-rtl: the patch did not apply exactly"; exit 1; fi
	python3 eco/revision_design.py design.json $(ECO_HOME)/design.json

eco-synth: eco-rtl
	sh flow/sram_views.sh $(ECO_FLOW)/lib
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO_FLOW) \
	  VERILOG_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_HOME)/design.json"))["files"]))')" \
	  clean_synth synth

# The revision's synthesis and its physical ECO run again when the content
# of their inputs changes, as the base's stages do, with stamps of their own
eco_stamp = $(call stamp,$(1),$(2),$(ECO_STAMPS))

$(eval $(call eco_stamp,eco_synth,design.json $(RTL) eco/lending_rule.patch eco/revision_design.py flow/config.mk flow/sram_views.sh))
$(ECO_NETLIST): $(ECO_STAMPS)/eco_synth.sum
	$(MAKE) --no-print-directory eco-synth

# Physical ECO (scripts/eco_lending.tcl, scripts/eco_patch.tcl) on the base's
# routed database, which is copied in as 5_0_base.odb: the functional patch,
# the new flops on clock leaves and scan chains, placement of the new cells
# alone, repair of their nets on placement parasitics and incremental
# routing; then, if its rip-up rounds left violations, moves of added cells
# in a run of their own (scripts/eco_settle.tcl); then in another
# (scripts/eco_antennas.tcl) the antenna repair and fill, written as the
# revision's 5_route.odb. The flow's finishing
# stages then run in the same folder and write 6_final.odb, .gds, .v, .spef
# and .sdc. The run target pipes the log through tee, so the stage checks
# that the database was written.
eco_orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO_FLOW) RESULTS_DIR=$(1) \
  LOG_DIR=$(1)/logs REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects

# The revision's lending select (eco/lend_select.v) as gates, mapped by ABC
# at the slow corner with the flow's barred cells
ECO_LEND_NETLIST := $(ECO_HOME)/lend_select_gates.v
$(ECO_LEND_NETLIST): eco/lend_select.v eco/lend_select.tcl flow/config.mk
	mkdir -p $(@D)
	LIBERTY=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	DONT_USE="$$($(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=flow/config.mk print-DONT_USE_CELLS | sed 's/^DONT_USE_CELLS: *//')" \
	OUT=$@ yosys -q -l $(ECO_HOME)/lend_select.log -c eco/lend_select.tcl
	! grep -q '^ *assign' $@

$(eval $(call eco_stamp,eco,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(ECO_NETLIST) $(ECO_LEND_NETLIST) $(SDC) scripts/eco_lending.tcl scripts/eco_antennas.tcl scripts/eco_patch.tcl scripts/eco_guides.tcl scripts/repair_common.tcl scripts/incremental_route.tcl scripts/eco_ripup.tcl scripts/eco_moves.tcl scripts/eco_settle.tcl flow/pre_grt.tcl flow/tie_padding.tcl flow/config.mk))
$(ECO_LAYOUT)/5_route.odb: $(ECO_STAMPS)/eco.sum
	rm -rf $(ECO_LAYOUT)
	mkdir -p $(ECO_LAYOUT)
	cp $(RESULTS)/5_route.odb $(ECO_LAYOUT)/5_0_base.odb
	cp $(RESULTS)/5_route.sdc $(ECO_LAYOUT)/5_0_base.sdc
	sh flow/sram_views.sh $(ECO_FLOW)/lib
	ECO_NETLIST=$(abspath $(ECO_NETLIST)) ECO_LEND_NETLIST=$(abspath $(ECO_LEND_NETLIST)) \
	  $(call eco_orfs,$(ECO_LAYOUT)) run RUN_SCRIPT=$(abspath scripts/eco_lending.tcl) RUN_LOG_NAME_STEM=5_eco
	test -s $(ECO_LAYOUT)/5_eco_routed.odb || { test -s $(ECO_LAYOUT)/5_eco_unclean.odb && \
	  $(call eco_orfs,$(ECO_LAYOUT)) run RUN_SCRIPT=$(abspath scripts/eco_settle.tcl) RUN_LOG_NAME_STEM=5_eco_settle; }
	test -s $(ECO_LAYOUT)/5_eco_routed.odb
	$(call eco_orfs,$(ECO_LAYOUT)) run RUN_SCRIPT=$(abspath scripts/eco_antennas.tcl) RUN_LOG_NAME_STEM=5_eco_antennas
	test -s $@ && test -s $(ECO_LAYOUT)/5_route.sdc
$(ECO_LAYOUT)/5_route.sdc: $(ECO_LAYOUT)/5_route.odb ;
$(ECO_LAYOUT)/reports/5_eco_cells.txt: $(ECO_LAYOUT)/5_route.odb ;

# Rounds on the routed revision's extraction, each in a folder of its own:
# the routed repair (scripts/eco_repair.tcl), then the closure round
# (scripts/eco_closure.tcl), whose folder holds the revision's final
# database, netlist, parasitics and GDS. A round copies in the database of
# the stage before under a stem of its own, extracts it at maximum and
# minimum RC, each in a run of its own, and reads the cell reports of the
# stages before, given as VARIABLE=path. The arguments are the stage (and
# its script's name), its folder, the folder of the stage before, the stem
# of the copied database, the log stem and the cell reports.
ECO_ROUND_SCRIPTS := scripts/eco_guides.tcl scripts/repair_common.tcl scripts/extract_spef.tcl scripts/incremental_route.tcl scripts/eco_ripup.tcl scripts/eco_moves.tcl flow/pre_grt.tcl flow/tie_padding.tcl flow/config.mk
report_paths = $(foreach report,$(1),$(word 2,$(subst =, ,$(report))))
report_variables = $(foreach report,$(1),$(word 1,$(subst =, ,$(report)))=$(abspath $(word 2,$(subst =, ,$(report)))))
define eco_round
$(call eco_stamp,$(1),$(3)/5_route.odb $(3)/5_route.sdc $(call report_paths,$(6)) $(SDC) scripts/$(1).tcl $(ECO_ROUND_SCRIPTS))
$(2)/5_route.odb: $(ECO_STAMPS)/$(1).sum
	rm -rf $(2)
	mkdir -p $(2)/logs
	cp $(3)/5_route.odb $(2)/$(4).odb
	cp $(3)/5_route.sdc $(2)/$(4).sdc
	sh flow/sram_views.sh $(ECO_FLOW)/lib
	EXTRACT_ODB=$(2)/$(4).odb EXTRACT_SPEF=$(2)/$(4)_slow.spef RCX_RULES=$(RCX_KIT).max.calibre \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) scripts/extract_spef.tcl > $(2)/logs/extract_slow.log 2>&1
	EXTRACT_ODB=$(2)/$(4).odb EXTRACT_SPEF=$(2)/$(4)_fast.spef RCX_RULES=$(RCX_KIT).min.calibre \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) scripts/extract_spef.tcl > $(2)/logs/extract_fast.log 2>&1
	REPAIR_SPEF_SLOW=$(abspath $(2)/$(4)_slow.spef) REPAIR_SPEF_FAST=$(abspath $(2)/$(4)_fast.spef) \
	  $(call report_variables,$(6)) \
	  $$(call eco_orfs,$(2)) run RUN_SCRIPT=$(abspath scripts/$(1).tcl) RUN_LOG_NAME_STEM=$(5)
	test -s $$@ && test -s $(2)/5_route.sdc
$(2)/5_route.sdc: $(2)/5_route.odb ;
$(2)/reports/$(5)_cells.txt: $(2)/5_route.odb ;
endef

$(eval $(call eco_round,eco_repair,$(ECO_REPAIRED),$(ECO_LAYOUT),5_5_eco,5_6_eco_repair,\
  ECO_CELLS_REPORT=$(ECO_LAYOUT)/reports/5_eco_cells.txt))
$(eval $(call eco_round,eco_closure,$(ECO_FINAL),$(ECO_REPAIRED),5_6_eco_repair,5_7_eco_closure,\
  ECO_CELLS_REPORT=$(ECO_LAYOUT)/reports/5_eco_cells.txt ECO_REPAIR_REPORT=$(ECO_REPAIRED)/reports/5_6_eco_repair_cells.txt))

$(ECO_FINAL)/6_final.gds: $(ECO_FINAL)/5_route.odb
	$(call eco_orfs,$(ECO_FINAL)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

eco: $(ECO_FINAL)/6_final.gds
