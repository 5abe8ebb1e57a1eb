FLOW_HOME ?= /opt/orfs/flow
VARIANT   ?= base
THREADS   ?= 8

ROOT     := $(CURDIR)
WORK     := $(ROOT)/build/flow
RESULTS  := $(WORK)/results/asap7/wte/$(VARIANT)
LOGS     := $(WORK)/logs/asap7/wte/$(VARIANT)
REPORTS  := $(WORK)/reports/asap7/wte/$(VARIANT)
STAMPS   := $(WORK)/stamps/$(VARIANT)

# RTL comes from design.json's file list, else from rtl/.
RTL ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.v)))

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan
# twin, and barring it makes synthesis map every flop to DFFHQN, which the scan swap takes.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

ORFS_ARGS = --no-print-directory -f $(FLOW_HOME)/Makefile \
  WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) \
  WTE_ROOT=$(ROOT) WTE_RTL="$(addprefix $(ROOT)/,$(RTL))" NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE)" $(if $(SIDE),WTE_SIDE=$(SIDE))
ORFS        = $(MAKE) $(ORFS_ARGS) DESIGN_CONFIG=$(ROOT)/flow/config.mk
ORFS_LAYOUT = $(MAKE) $(ORFS_ARGS) DESIGN_CONFIG=$(ROOT)/flow/layout.mk

# RUN LOCKS
# A stage holds its results folder for as long as any process that it started lives, so a second
# make on the same variant stops at once instead of writing into a running flow. Detailed routing
# takes up to 25 GB, so at most one runs on the machine, whatever the variant.
HOLD   = mkdir -p $(RESULTS) && flock --nonblock --conflict-exit-code 75 $(RESULTS)/.lock
ROUTER = mkdir -p $(WORK) && flock --nonblock --conflict-exit-code 75 $(WORK)/.detailed_route.lock

# STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Each stamp holds the
# hashes of a stage's inputs and is rewritten only when they differ.
define hash_inputs
	@mkdir -p $(STAMPS)
	@sha256sum $(1) | sed 's| $(ROOT)/| |' > $@.new
	@echo "side $(SIDE) rtl $(RTL) $(2)" >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi
endef

SYNTH_INPUTS     = $(RTL) flow/config.mk flow/scan_swap.tcl
FLOORPLAN_INPUTS = $(RESULTS)/1_synth.odb flow/config.mk flow/floorplan.tcl flow/pins.tcl \
                   flow/floorplan_done.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/supplies.tcl \
                   constraints/wte_flow.sdc constraints/wte_func.sdc
PLACE_INPUTS     = $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/config.mk flow/scan_stitch.tcl \
                   flow/global_place_done.tcl flow/supplies.tcl flow/place_repair.tcl
CTS_INPUTS       = $(RESULTS)/3_6_place_repair_timing.odb flow/layout.mk flow/rc.tcl $(sort $(wildcard flow/cts/*.tcl)) \
                   flow/repair_corner.tcl flow/repair_constraints.tcl flow/corners.tcl constraints/wte_flow.sdc constraints/wte_func.sdc \
                   constraints/wte_shift.sdc
ROUTE_INPUTS     = $(RESULTS)/4_cts.odb flow/layout.mk

.PHONY: FORCE cut-spacing synth floorplan place cts grt route finish eco views picture-routed picture-clock ci ci-flow print-placed-odb report picture check-floorplan test-checks count-cells clean-flow

$(STAMPS)/synth.inputs: FORCE
	$(call hash_inputs,$(SYNTH_INPUTS))

$(STAMPS)/floorplan.inputs: $(STAMPS)/synth.done FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS))

$(STAMPS)/place.inputs: $(STAMPS)/floorplan.done FORCE
	$(call hash_inputs,$(PLACE_INPUTS))

$(STAMPS)/cts.inputs: $(STAMPS)/place.done FORCE
	$(call hash_inputs,$(CTS_INPUTS),repair runs $(REPAIR_RUNS))

$(STAMPS)/route.inputs: $(STAMPS)/cts.done FORCE
	$(call hash_inputs,$(ROUTE_INPUTS),grt runs $(GRT_RUNS))

# RUN-TIME KIT COPIES
KIT := $(WORK)/kit
FAST_MACRO_LIBS := $(foreach m,fakeram7_64x256 fakeram_256x128 fakeregfile_64x64,$(KIT)/$(m)_fast.lib)

$(KIT)/%_fast.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(KIT)
	sed '1s/^library(\(.*\))/library(\1_fast)/' $< > $@

# SYNTHESIS AND SCAN SWAP
# The plain netlist's database is kept as 1_synth_plain.odb, and 1_synth.odb holds the scan flops.
$(STAMPS)/synth.done: $(STAMPS)/synth.inputs $(FAST_MACRO_LIBS)
	$(HOLD) $(ORFS) clean_synth
	$(HOLD) $(ORFS) synth
	mv $(RESULTS)/1_synth.odb $(RESULTS)/1_synth_plain.odb
	WTE_SCAN_IN=$(RESULTS)/1_synth_plain.odb WTE_SCAN_OUT=$(RESULTS)/1_synth.odb \
	  openroad -exit -no_init flow/scan_swap.tcl 2>&1 | tee $(LOGS)/1_3_scan_swap.log
	grep -q "FLW-0923" $(LOGS)/1_3_scan_swap.log
	touch $@

synth: $(STAMPS)/synth.done

# FLOORPLAN
# Outline, pins, macros, taps and grid, one database each. Synthesis takes its clock
# period from the settings alone, so the constraints enter here, in place of the copy that
# synthesis made.
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	cp constraints/wte_flow.sdc $(RESULTS)/1_synth.sdc
	$(HOLD) $(ORFS) do-floorplan
	for mux in h q p; do grep -q "set_case_analysis.*u_mux_$$mux\." $(RESULTS)/2_floorplan.sdc \
	  || { echo "2_floorplan.sdc lost the case analysis of u_mux_$$mux"; exit 1; }; done
	touch $@

floorplan: $(STAMPS)/floorplan.done

# PLACEMENT
# Global placement, scan stitch by location, detailed placement, then setup repair with ideal
# clocks. Hold waits for the tree.
$(STAMPS)/place.done: $(STAMPS)/place.inputs
	$(HOLD) $(ORFS) do-place
	$(HOLD) $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair_timing
	touch $@

place: $(STAMPS)/place.done

# CLOCK TREE
# The tree starts from the repaired placement, not from the flow's own 3_place.odb, which is the
# database before setup repair. Timing is then repaired one mode a session, as REPAIR_RUNS names
# them: setup and hold in func with SS and FF loaded together, the hold that the tool times wrongly
# with both loaded at FF alone, the shift paths' hold with both loaded, and func once more for the
# setup that the hold buffers took (-25.7 ps at SS after the first session in trial ctsz).
REPAIR_RUNS ?= func:slow,fast:setup,hold func:fast:divided shift:slow,fast:hold func:slow,fast:setup,hold

$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	cp $(RESULTS)/3_6_place_repair_timing.sdc $(RESULTS)/3_place.sdc
	$(HOLD) $(ORFS_LAYOUT) clean_cts do-cts
	grep -q "FLW-0958" $(LOGS)/4_1_cts.log
	step=1; for run in $(REPAIR_RUNS); do \
	  mode=$${run%%:*}; rest=$${run#*:}; corners=$${rest%%:*}; repairs=$${rest#*:}; \
	  log=4_2_repair_$${step}_$$mode; \
	  $(HOLD) $(ORFS_LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/repair_corner.tcl RUN_LOG_NAME_STEM=$$log \
	    WTE_REPAIR_MODE=$$mode WTE_REPAIR_CORNERS="$$(echo $$corners | tr , ' ')" \
	    WTE_REPAIR_REPAIRS="$$(echo $$repairs | tr , ' ')"; \
	  grep -q "FLW-0966" $(LOGS)/$$log.log || exit 1; \
	  step=$$((step + 1)); \
	done
	touch $@

cts: $(STAMPS)/cts.done

# REPAIR SESSIONS
# flow/eco.tcl once for each run of $(1), written mode:corners:repairs, on $(2) (the global route or
# the routed database) from $(3) to $(4), logged as $(5)_N_MODE. Each session must end on FLW-0974.
define eco_sessions
	step=1; for run in $(1); do \
	  mode=$${run%%:*}; rest=$${run#*:}; corners=$${rest%%:*}; repairs=$${rest#*:}; \
	  log=$(5)_$${step}_$$mode; \
	  $(HOLD) $(ORFS_LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=$$log WTE_ECO_STAGE=$(2) \
	    WTE_ECO_MODE=$$mode WTE_ECO_CORNERS="$$(echo $$corners | tr , ' ')" \
	    WTE_ECO_REPAIRS="$$(echo $$repairs | tr , ' ')" WTE_ECO_SIGNATURES=$(RESULTS)/6_0_eco_nets.txt \
	    WTE_ECO_IN=$(3) WTE_ECO_OUT=$(4) WTE_ECO_SETUP_MARGIN=$(6) WTE_ECO_HOLD_MARGIN=$(7); \
	  grep -q "FLW-0974" $(LOGS)/$$log.log || exit 1; \
	  step=$$((step + 1)); \
	done
endef

# ROUTE
# Global route stops here if any g-cell overflows, before the detailed router starts. Its own
# repair is skipped. Instead GRT_RUNS repair the global route with the same sessions as the ECO:
# leaf buffers that stand off their registers, long clock nets, early clock leaves, the port registers' clock, slew,
# setup and hold in func with SS and FF loaded together, the hold that the tool times wrongly with
# both loaded at FF alone, the shift paths' hold, and func once more for the setup that the hold
# buffers took. Wires are estimated from the guides here, so setup and hold get 20 ps of margin,
# which is about what route2's hold moved from the tree's repair to sign-off (25 to 35 ps at SS).
# Copies of wide clock leaves come last in the first session. In trial leaf1 they moved a port
# register 0.75 ps out of its window, where r13b's port repair left 14 ps to spare at SS, and
# without them r13b saw up to 67.2 ps of clock slew at TT on three wide leaves. The third session
# repairs slew again with a wider margin, on the nets of the first session's hold buffers, and
# comes ahead of shift's hold, since its buffers take hold delay off scan paths too.
GRT_RUNS     ?= func:slow,fast:leaves,trunks,skew,ports,design,setup,hold,spread func:fast:divided \
                func:slow,fast:slew,setup,hold shift:slow,fast:hold func:slow,fast:setup,hold
ROUTE_INPUTS += flow/eco.tcl flow/repair_constraints.tcl flow/corners.tcl flow/rc.tcl \
                constraints/wte_flow.sdc constraints/wte_func.sdc constraints/wte_shift.sdc

$(STAMPS)/grt.done: $(STAMPS)/route.inputs
	$(HOLD) $(ORFS_LAYOUT) clean_route do-5_1_grt SKIP_INCREMENTAL_REPAIR=1
	! grep -q "GRT-0116\|GRT-0118" $(LOGS)/5_1_grt.log
	$(call eco_sessions,$(GRT_RUNS),grt,$(RESULTS)/5_1_grt.odb,$(RESULTS)/5_1_grt.odb,5_1_repair,20,20)
	touch $@

$(STAMPS)/route.done: $(STAMPS)/grt.done
	$(HOLD) $(ROUTER) $(ORFS_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done

# ECO, FINAL REPORT AND GDS
# ECO_RUNS repair the routed database on extracted wires in the same sessions, and
# flow/eco_route.tcl then reroutes the nets that changed. It is off by default: on route2 its
# detailed route found over 870,000 violations in its first pass (the record "ECO on the routed database: run eco2"). VT_RUNS then swap
# cells between their RVT, LVT and SLVT twins, which changes no wire (flow/eco_vt.tcl), one mode a
# session, written mode:corners:repairs like the repair sessions: shift's slack first, so that
# func's swaps keep shift's hold; the clock cells above late ck_f port registers at TT, which is
# loaded alone; the divided clocks' own cells at SS alone, while a crossing pair lies further apart
# than CROSSING_AIM, the plan's aim for the divided trees; then at SS and FF with the clock cells
# above the earliest ck_f registers
# (skew) and func's setup and hold; shift's hold with func's slack
# as guard; and the figures of SS and FF together, of FF alone, where the divided clocks' hold is
# timed, and of TT. The kit has no density fill, so 6_1_fill.odb is the routed database after the ECO, and
# the final report and the GDS are made from it.
FINAL_HOOK  = PRE_FINAL_REPORT_TCL=$(ROOT)/flow/final_prepare.tcl
ECO_RUNS   ?=
CROSSING_AIM ?= 20
VT_RUNS    ?= shift:slow,fast:check func:typical:clocks func:slow:crossing func:slow,fast:clocks,skew,setup,hold \
              shift:slow,fast:hold \
              func:slow,fast:check func:fast:check func:typical:check
ECO_INPUTS  = $(RESULTS)/5_route.odb flow/layout.mk flow/eco.tcl flow/eco_nets.tcl flow/eco_route.tcl \
              flow/eco_vt.tcl flow/eco_extract.tcl flow/repair_constraints.tcl flow/corners.tcl flow/rc.tcl constraints/wte_flow.sdc \
              constraints/wte_func.sdc constraints/wte_shift.sdc flow/eco_cut_spacing.tcl flow/eco_held_route.tcl \
              flow/eco_splice.py flow/eco_held_load.tcl flow/eco_held_baseline.tcl tests/cases/cut_spacing_fault.sh

$(STAMPS)/eco.inputs: $(STAMPS)/route.done FORCE
	$(call hash_inputs,$(ECO_INPUTS),eco runs $(ECO_RUNS) vt runs $(VT_RUNS) crossing aim $(CROSSING_AIM))

# flow/eco_vt.tcl once for each run of $(1) on $(2), with setup margin $(3) and hold margin $(4).
# Each session must end on FLW-0993.
define vt_sessions
	step=1; for run in $(1); do \
	  mode=$${run%%:*}; rest=$${run#*:}; corners=$${rest%%:*}; repairs=$${rest#*:}; \
	  log=6_0_vt_$${step}_$$mode; \
	  $(HOLD) $(ORFS_LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=$$log \
	    WTE_ECO_MODE=$$mode WTE_ECO_CORNERS="$$(echo $$corners | tr , ' ')" \
	    WTE_ECO_REPAIRS="$$(echo $$repairs | tr , ' ')" WTE_ECO_IN=$(2) WTE_ECO_OUT=$(2) \
	    WTE_ECO_SETUP_MARGIN=$(3) WTE_ECO_HOLD_MARGIN=$(4) WTE_VT_SLACK_DIR=$(RESULTS) \
	    WTE_ECO_CROSSING_AIM=$(CROSSING_AIM); \
	  grep -q "FLW-0993" $(LOGS)/$$log.log || exit 1; \
	  step=$$((step + 1)); \
	done
endef

$(STAMPS)/eco.done: $(STAMPS)/eco.inputs
	$(HOLD) $(ORFS_LAYOUT) do-6_1_fill.sdc do-6_final.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/6_0_eco.odb
	rm -f $(RESULTS)/6_0_eco_nets.txt $(RESULTS)/6_0_eco_vt.spef $(RESULTS)/6_0_vt_*.slack
	$(call eco_sessions,$(ECO_RUNS),route,$(RESULTS)/6_0_eco.odb,$(RESULTS)/6_0_eco.odb,6_0_eco,10,10)
	if [ -n "$(strip $(ECO_RUNS))" ]; then \
	  $(HOLD) $(ROUTER) $(ORFS_LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
	    WTE_ECO_SIGNATURES=$(RESULTS)/6_0_eco_nets.txt WTE_ECO_IN=$(RESULTS)/6_0_eco.odb \
	    WTE_ECO_OUT=$(RESULTS)/6_1_fill.odb && grep -q "FLW-0979" $(LOGS)/6_0_eco_route.log || exit 1; \
	else \
	  cp $(RESULTS)/5_route.odb $(RESULTS)/6_1_fill.odb; \
	fi
	$(call vt_sessions,$(VT_RUNS),$(RESULTS)/6_1_fill.odb,5,5)
	$(MAKE) --no-print-directory cut-spacing
	$(HOLD) $(ORFS_LAYOUT) do-6_report do-gds $(FINAL_HOOK)
	touch $@

# CUT SPACING
# Nets with a V1 cut diagonally too close to a cell pin's own V1 (flow/eco_cut_spacing.tcl) are
# routed again with every other wire held (flow/eco_held_route.tcl), against the database
# before it as the load check's baseline. A held net that stands in a violation the route
# leaves, or that the load check finds too close, is released in the next round, at most five.
# The last check must also stop on the database from before the stage, which still has the close
# cuts (tests/cases/cut_spacing_fault.sh).
CUT_HELD = $(RESULTS)/6_0_cut_held

cut-spacing:
	cp $(RESULTS)/6_1_fill.odb $(RESULTS)/6_0_cut_before.odb
	$(HOLD) $(ORFS_LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/eco_cut_spacing.tcl RUN_LOG_NAME_STEM=6_0_cut_find \
	  WTE_CUT_MODE=find WTE_CUT_IN=$(RESULTS)/6_0_cut_before.odb WTE_ECO_HELD=$(CUT_HELD)
	grep -q "FLW-1053" $(LOGS)/6_0_cut_find.log
	if [ -s $(CUT_HELD).nets ]; then \
	  rm -f $(CUT_HELD).release $(LOGS)/6_0_cut_route_*.log $(LOGS)/6_0_cut_load_*.log; \
	  for round in 1 2 3 4 5; do \
	    $(HOLD) $(ROUTER) $(ORFS_LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/eco_held_route.tcl RUN_LOG_NAME_STEM=6_0_cut_route_$$round \
	      WTE_ECO_HELD=$(CUT_HELD); \
	    if grep -q "FLW-1037" $(LOGS)/6_0_cut_route_$$round.log; then continue; fi; \
	    grep -q "FLW-1026" $(LOGS)/6_0_cut_route_$$round.log || exit 1; \
	    python3 flow/eco_splice.py $(CUT_HELD).def $(CUT_HELD).routed.def $(CUT_HELD).nets $(CUT_HELD).spliced.def || exit 1; \
	    $(HOLD) $(ORFS_LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/eco_held_load.tcl RUN_LOG_NAME_STEM=6_0_cut_load_$$round \
	      WTE_ECO_HELD=$(CUT_HELD) WTE_ECO_OUT=$(RESULTS)/6_1_fill.odb WTE_ECO_FROZEN=$(RESULTS)/6_0_cut_before.odb; \
	    if grep -q "FLW-1032" $(LOGS)/6_0_cut_load_$$round.log; then break; fi; \
	    grep -q "FLW-1034" $(LOGS)/6_0_cut_load_$$round.log || exit 1; \
	    [ $$round -lt 5 ] || exit 1; \
	  done; \
	  grep -q "FLW-1032" $(LOGS)/6_0_cut_load_*.log || exit 1; \
	  $(HOLD) $(ORFS_LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/eco_cut_spacing.tcl RUN_LOG_NAME_STEM=6_0_cut_clear \
	    WTE_CUT_MODE=clear WTE_CUT_IN=$(RESULTS)/6_1_fill.odb WTE_ECO_HELD=$(CUT_HELD) && \
	  grep -q "FLW-1055" $(LOGS)/6_0_cut_clear.log && \
	  WORK=$(ROOT)/build/checks/cut_spacing_fault tests/cases/cut_spacing_fault.sh $(RESULTS)/6_0_cut_before.odb || exit 1; \
	fi

finish: $(STAMPS)/eco.done
eco: $(STAMPS)/eco.done

# HAND-OFF VIEWS
# GDS, LEF abstract, both netlists, and SPEF and Liberty for SS, TT and FF, each corner in a
# session of its own, and both modes' SDC. Each Liberty is then held to the block's own timing at
# its corner, and the same check must fail on the bad model from tests/cases.
VIEWS ?= $(ROOT)/build/views

views: $(STAMPS)/eco.done
	mkdir -p $(VIEWS) $(REPORTS)
	for corner in slow typical fast; do \
	  $(ORFS_LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    WTE_VIEW_CORNER=$$corner WTE_VIEWS=$(VIEWS) || exit 1; \
	done
	$${PYTHON_EXE:-python3} flow/lef_outline.py $(VIEWS)/wte.lef $(RESULTS)/6_final.def
	for corner in slow typical fast; do \
	  $(ORFS_LAYOUT) run RUN_SCRIPT=$(ROOT)/scripts/liberty_timing.tcl RUN_LOG_NAME_STEM=views_timing_$$corner \
	    WTE_VIEW_CORNER=$$corner WTE_VIEWS=$(VIEWS) WTE_LIBERTY_FIGURES=$(REPORTS)/liberty_$$corner.txt || exit 1; \
	  python3 scripts/check_liberty.py $(VIEWS)/wte_$$corner.lib $(REPORTS)/liberty_$$corner.txt || exit 1; \
	done
	! python3 scripts/check_liberty.py $(VIEWS)/wte_slow.lib $(REPORTS)/liberty_slow.txt \
	  --faults tests/cases/liberty_faults.py > $(REPORTS)/liberty_bad.txt
	grep -q "^FAIL output phy_wdata\[0\]" $(REPORTS)/liberty_bad.txt
	grep -q "^FAIL setup phy_edc\[0\]" $(REPORTS)/liberty_bad.txt

# SIGN-OFF
# Builds the level to GDS where its stamps say so, then runs signoff and every own check, all of
# them even after a failure, and fails if any did.
FINAL_ODB = $(RESULTS)/6_final.odb
CHECKS    = $(ROOT)/build/checks
OWN_CHECKS = check-chains scan-shift clock-report-ss clock-report-ff slvt-share utilization reset-xcheck \
             sram-shift-timing reset-retime

.PHONY: signoff signoff-run $(OWN_CHECKS)

signoff: $(STAMPS)/eco.done
	@failed=""; \
	for check in signoff-run $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi; \
	echo "sign-off: signoff and every own check passed"

SIGNOFF_CONFIG ?= wte
SOURCE         ?= .
CHAIN_REPORT   ?= $(REPORTS)/scan_chains.rpt

signoff-run:
	signoff run signoff/$(SIGNOFF_CONFIG).toml --record --out build/signoff/$(SIGNOFF_CONFIG)

check-chains:
	openroad -python -exit -no_init scripts/check_chains.py $(FINAL_ODB) $(CHAIN_REPORT)

scan-shift:
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift_sim.sh $(FINAL_ODB) $(CHAIN_REPORT)

clock-report-ss clock-report-ff: clock-report-%:
	ODB=$(FINAL_ODB) SDC=constraints/wte_func.sdc CORNER=$* FLOW_HOME=$(FLOW_HOME) \
	  OUT=$(CHECKS)/clock_report_$*.txt openroad -exit -no_init -threads $(THREADS) scripts/clock_report.tcl

slvt-share:
	openroad -python -exit -no_init scripts/slvt_share.py $(FINAL_ODB)

utilization:
	openroad -python -exit -no_init scripts/utilization.py $(FINAL_ODB)

reset-xcheck:
	FLOW_HOME=$(FLOW_HOME) SOURCE=$(SOURCE) scripts/reset_xcheck.sh

# The SRAM inputs are false in shift because scan_en holds every macro enable low; on the routed
# database no path may reach an enable there, and the check must fail with scan_en left free.
sram-shift-timing:
	ODB=$(FINAL_ODB) SDC=constraints/wte_shift.sdc OUT=$(CHECKS)/sram_shift_timing FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads $(THREADS) scripts/sram_shift_timing.tcl
	WORK=$(CHECKS)/sram_shift_timing_fault FLOW_HOME=$(FLOW_HOME) tests/cases/sram_shift_timing_fault.sh $(FINAL_ODB)

# Every reset synchronizer is followed by one flop of its own clock before any register, SRAM,
# clock gate or port sees it, and the check must fail with the rst_f or rst_p flop bypassed.
reset-retime:
	FLOW_HOME=$(FLOW_HOME) openroad -python -exit -no_init scripts/reset_retime.py $(FINAL_ODB)
	WORK=$(CHECKS)/reset_retime_fault FLOW_HOME=$(FLOW_HOME) tests/cases/reset_retime_fault.sh $(FINAL_ODB)

# CI
# scripts/ci.sh runs the model, signoff's function checks, the flow through global placement,
# signoff's early run on the placed database and the floorplan and scan check.
ci:
	scripts/ci.sh

ci-flow: $(STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/ci_flow_check.tcl RUN_LOG_NAME_STEM=ci_flow_check

# The newest placed database: after setup repair if placement has run, else after global placement.
PLACED_ODB = $(lastword $(wildcard $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_6_place_repair_timing.odb))

print-placed-odb:
	@echo $(PLACED_ODB)

# REPORTS
report: $(STAMPS)/place.done
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_timing \
	  WTE_REPORT_ODB=$(RESULTS)/3_6_place_repair_timing.odb WTE_REPORT=$(REPORTS)/timing_placed.rpt

KIT_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram_256x128.lef \
  fakeregfile_64x64.lef)

picture: $(STAMPS)/place.done
	WTE_PICTURE_ODB=$(RESULTS)/3_6_place_repair_timing.odb WTE_PICTURE_DEF=$(RESULTS)/3_6_place_repair_timing.def \
	  openroad -exit -no_init flow/picture.tcl
	$${PYTHON_EXE:-python3} flow/picture.py $(RESULTS)/3_6_place_repair_timing.def $(WORK)/wte_placed.png $(KIT_LEFS)

picture-routed: $(STAMPS)/eco.done
	klayout -zz -r flow/routed_picture.py -rd gds=$(RESULTS)/6_final.gds -rd png=doc/images/wte_routed.png \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

# The ck_f tree's routed wires: trunk (red), branches (blue) and leaf nets (green)
picture-clock: $(STAMPS)/eco.done
	openroad -python -exit -no_init flow/clock_wires.py $(FINAL_ODB) $(REPORTS)/clock_wires.txt
	klayout -zz -r flow/clock_picture.py -rd wires=$(REPORTS)/clock_wires.txt -rd png=doc/images/wte_clock.png

check-floorplan:
	test -n "$(PLACED_ODB)" || { echo "no placed database under $(RESULTS)"; exit 1; }
	openroad -python -exit -no_init scripts/check_floorplan.py $(PLACED_ODB) flow/config.mk

clean-flow:
	rm -rf $(WORK)/results/asap7/wte/$(VARIANT) $(WORK)/logs/asap7/wte/$(VARIANT) \
	  $(WORK)/reports/asap7/wte/$(VARIANT) $(WORK)/objects/asap7/wte/$(VARIANT) $(STAMPS)

# OWN CHECKS ON BAD INPUTS
# Each check must fail on its bad input from tests/cases; a pass there is the error.
test-checks: $(STAMPS)/place.done
	! openroad -python -exit -no_init scripts/check_floorplan.py $(RESULTS)/3_6_place_repair_timing.odb \
	  tests/cases/flow_config_m9.mk --faults tests/cases/floorplan_faults.py > $(REPORTS)/check_floorplan_bad.txt 2>&1
	for fault in "pin sides" "macros" "keep-out notch" "scan flops" "routing layers"; do \
	  grep -q "^FAIL $$fault:" $(REPORTS)/check_floorplan_bad.txt || { echo "missed: $$fault"; exit 1; }; done
	! openroad -python -exit -no_init scripts/utilization.py $(RESULTS)/3_6_place_repair_timing.odb \
	  --faults tests/cases/utilization_faults.py > $(REPORTS)/utilization_bad.txt 2>&1
	grep -q "^FAIL utilization:" $(REPORTS)/utilization_bad.txt
	@echo "test-checks: both checks failed on their bad inputs"

# CELL COUNT FOR ONE COMPARE_OFFSETS VALUE
# Synthesis alone, in a variant of its own, to choose the value nearest the planned 50,000 cells.
# Logic cells leave out buffers and ties, as the size check counts them.
OFFSETS ?= 32
count-cells:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	  WORK_HOME=$(WORK) FLOW_VARIANT=offsets$(OFFSETS) WTE_ROOT=$(ROOT) WTE_RTL="$(addprefix $(ROOT)/,$(RTL))" \
	  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" VERILOG_TOP_PARAMS="COMPARE_OFFSETS $(OFFSETS)" \
	  clean_synth do-yosys-canonicalize do-yosys
	awk -v offsets=$(OFFSETS) '/ cells$$/ && !all { all = $$1 } \
	  $$3 ~ /^(BUF|TIE)/ { aside += $$1 } \
	  END { printf "COMPARE_OFFSETS %d: %d cells, %d logic cells\n", offsets, all, all - aside }' \
	  $(WORK)/reports/asap7/wte/offsets$(OFFSETS)/synth_stat.txt
