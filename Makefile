# Implementation flow of loess_h2s: synthesis to GDS and hand-off views
#
# Each stage reads the previous stage's database and writes its own under
# build/pd. A stage runs again when the content of one of its inputs changes:
# every stage has a stamp that holds a hash of its inputs and is rewritten
# only when that hash changes.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

PD := build/pd
STAMP := $(PD)/stamp
LOG := $(PD)/logs
DESIGN_JSON ?= design.json
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
TIMING_SCRIPTS := flow/platform.tcl flow/corners.tcl
TIME := /usr/bin/time -f "%C: %e s, %M kB" -a -o $(LOG)/times.txt
OPENROAD := openroad -no_init -exit
export QT_QPA_PLATFORM := offscreen

export RESULT_DIR := $(PD)
export MERGED_LIB := $(PD)/lib/merged_ss.lib

.PHONY: synth floorplan scan pdn place cts route eco trim final views ci-flow check-floorplan check-clocks hold-report images clean-pd FORCE

synth: $(PD)/1_synth.v
floorplan: $(PD)/2_floorplan.odb
scan: $(PD)/3_scan.odb
pdn: $(PD)/4_pdn.odb
place: $(PD)/5_place.odb
cts: $(PD)/6_cts.odb
route: $(PD)/8_route.odb
eco: $(PD)/9_eco.odb
trim: $(PD)/9_trim.odb
final: $(PD)/final.gds

# Stamps
$(STAMP)/%: FORCE
	@mkdir -p $(STAMP) $(LOG)
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(STAMP)/lib: flow/merge_lib.py
$(STAMP)/synth: flow/synth.tcl flow/synth_report.py $(DESIGN_JSON) $(RTL_FILES) $(MERGED_LIB)
$(STAMP)/floorplan: flow/floorplan.tcl flow/platform.tcl $(CONSTRAINTS) $(PD)/1_synth.v
$(STAMP)/scan: flow/scan.tcl flow/platform.tcl $(PD)/2_floorplan.odb
$(STAMP)/pdn: flow/pdn.tcl flow/platform.tcl $(PD)/3_scan.odb
$(STAMP)/place: flow/place.tcl flow/platform.tcl $(CONSTRAINTS) $(PD)/4_pdn.odb
$(STAMP)/cts: flow/cts.tcl flow/clock_tree.tcl $(TIMING_SCRIPTS) $(CONSTRAINTS) $(PD)/5_place.odb
$(STAMP)/grt: flow/route.tcl $(TIMING_SCRIPTS) $(CONSTRAINTS) $(PD)/6_cts.odb
$(STAMP)/route: flow/route.tcl $(TIMING_SCRIPTS) $(CONSTRAINTS) $(PD)/7_grt.odb
$(STAMP)/eco: flow/eco.tcl flow/eco_delays.tcl flow/eco_leaves.tcl flow/eco_macro.tcl flow/eco_shift.tcl flow/eco_route.tcl $(TIMING_SCRIPTS) $(CONSTRAINTS) $(PD)/8_route.odb
$(STAMP)/trim: flow/trim.tcl $(TIMING_SCRIPTS) $(CONSTRAINTS) $(PD)/9_eco.odb
$(STAMP)/final: flow/finish.tcl $(TIMING_SCRIPTS) $(PD)/9_trim.odb

# ABC reads one Liberty file: the slow corner's combinational cells, three Vt
$(MERGED_LIB): $(STAMP)/lib
	@mkdir -p $(dir $@)
	python3 flow/merge_lib.py $@ \
	  $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))

$(PD)/1_synth.v: $(STAMP)/synth
	RTL_FILES="$(RTL_FILES)" $(TIME) yosys -c flow/synth.tcl > $(LOG)/1_synth.log
	python3 flow/synth_report.py $(PD)/1_synth_units.json $(PD)/1_synth_stat.json $(PD)/1_synth_units.txt \
	  $(MERGED_LIB) $(PLATFORM_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(PLATFORM_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

$(PD)/2_floorplan.odb: $(STAMP)/floorplan
	$(TIME) $(OPENROAD) flow/floorplan.tcl > $(LOG)/2_floorplan.log

$(PD)/3_scan.odb: $(STAMP)/scan
	$(TIME) $(OPENROAD) flow/scan.tcl > $(LOG)/3_scan.log

$(PD)/4_pdn.odb: $(STAMP)/pdn
	$(TIME) $(OPENROAD) flow/pdn.tcl > $(LOG)/4_pdn.log

$(PD)/5_place.odb: $(STAMP)/place
	$(TIME) $(OPENROAD) flow/place.tcl > $(LOG)/5_place.log

$(PD)/6_cts.odb: $(STAMP)/cts
	CTS_STEP=tree $(TIME) $(OPENROAD) flow/cts.tcl > $(LOG)/6_1_tree.log
	CTS_STEP=hold $(TIME) $(OPENROAD) flow/cts.tcl > $(LOG)/6_2_hold.log
	CTS_STEP=shift $(TIME) $(OPENROAD) flow/cts.tcl > $(LOG)/6_3_shift.log
	CTS_STEP=final $(TIME) $(OPENROAD) flow/cts.tcl > $(LOG)/6_cts.log

$(PD)/7_grt.odb: $(STAMP)/grt
	ROUTE_STEP=global $(TIME) $(OPENROAD) flow/route.tcl > $(LOG)/7_grt.log

$(PD)/8_route.odb: $(STAMP)/route
	ROUTE_STEP=detailed $(TIME) $(OPENROAD) flow/route.tcl > $(LOG)/8_route.log

# The register leaf and macro lead steps, the repair step (func), the
# shift-mode hold step, then the route step when any of them changed cells:
# up to three routes of the touched nets around the kept wires, then one
# full route (eco_route.tcl says when)
$(PD)/9_eco.odb: $(STAMP)/eco
	ECO_STEP=delays $(TIME) $(OPENROAD) flow/eco.tcl > $(LOG)/9_eco_delays.log
	ECO_STEP=leaves $(TIME) $(OPENROAD) flow/eco.tcl > $(LOG)/9_eco_leaves.log
	ECO_STEP=macro $(TIME) $(OPENROAD) flow/eco.tcl > $(LOG)/9_eco_macro.log
	$(TIME) $(OPENROAD) flow/eco.tcl > $(LOG)/9_eco.log
	ECO_STEP=shift $(TIME) $(OPENROAD) flow/eco.tcl > $(LOG)/9_eco_shift.log
	if grep -q '^placed' $(PD)/9_eco_status.txt; then \
	  echo kept > $(PD)/9_eco_route_next.txt; \
	  for attempt in 1 2 3 4; do \
	    [ -f $(PD)/9_eco_route_next.txt ] || break; \
	    ECO_STEP=route ECO_ROUTE_ATTEMPT=$$attempt ECO_ROUTE_WIRES=$$(cat $(PD)/9_eco_route_next.txt) \
	      $(TIME) $(OPENROAD) flow/eco.tcl > $(LOG)/9_eco_route_$$attempt.log || exit 1; \
	  done; \
	fi

# Threshold voltage trim on sign-off's terms (trim.tcl says why): the setup
# step at SS, then the hold step in each mode at each corner, one session
# each, side by side
TRIM_SESSIONS := func_fast shift_fast func_slow shift_slow
$(PD)/9_trim.odb: $(STAMP)/trim
	TRIM_STEP=setup $(TIME) $(OPENROAD) flow/trim.tcl > $(LOG)/9_trim.log
	pids=""; for session in $(TRIM_SESSIONS); do \
	  TRIM_STEP=hold TRIM_MODE=$${session%_*} TRIM_CORNER=$${session#*_} \
	    $(OPENROAD) flow/trim.tcl > $(LOG)/9_trim_hold_$$session.log & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status != 0 ]; then rm -f $@; exit 1; fi

# Filler, final database, DEF and GDS
# KLayout reads relative LEF paths from the DEF's folder, so its technology
# file names them in full. The kit ships no GDS for the fake macros, which
# stay empty cells.
ASAP7 := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46,$(ASAP7)/lef/$(macro).lef)
# The GDS of final.def in folder $(1), with $(2) ahead of KLayout
define stream_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt --output $(1)/klayout.lyt \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fake.*' $(2) klayout -zz -rd design_name=loess_h2s -rd in_def=$(1)/final.def \
	  -rd in_files="$(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" -rd seal_file="" \
	  -rd out_file=$(1)/final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(1)/logs/gds.log
endef

$(PD)/final.gds: $(STAMP)/final
	$(TIME) $(OPENROAD) flow/finish.tcl > $(LOG)/final.log
	$(call stream_gds,$(PD),$(TIME))

# Hand-off views for chip integration, in $(PD)/handoff with a manifest: GDS,
# abstract read back with the kit's technology LEF, late and early timing
# models of each mode and corner (one session each), each checked against the
# block, netlist, parasitics per corner, a stand-alone SDC per mode read back
# against the sign-off constraints, and the hold report. handoff and views
# bring the GDS up to date first; handoff-views builds from the final
# database as it stands and fails when one of its files is missing.
HANDOFF := $(PD)/handoff
RUN_NAME ?= local
RELEASE ?= 1.4
HANDOFF_ENV := RESULT_DIR=$(PD) HANDOFF_DIR=$(HANDOFF)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),func_$(corner)) shift_slow shift_fast
HANDOFF_MODEL_CHECKS := $(foreach model,$(HANDOFF_MODELS),$(HANDOFF)/checks/loess_h2s_$(model)_model_check.txt)
# The hold-buffer report takes about 23 minutes, so it comes first and runs
# beside the other sessions.
HANDOFF_FILES := $(HANDOFF)/checks/hold_buffers.txt $(HANDOFF)/loess_h2s.gds $(HANDOFF)/loess_h2s.lef \
  $(foreach model,$(HANDOFF_MODELS),$(HANDOFF)/loess_h2s_$(model).lib) \
  $(HANDOFF)/loess_h2s_func.sdc $(HANDOFF)/loess_h2s_shift.sdc $(HANDOFF)/loess_h2s_hold.txt $(HANDOFF_MODEL_CHECKS)

.PHONY: handoff handoff-views
views handoff: $(PD)/final.gds
	$(MAKE) -j 2 handoff-views

handoff-views: $(HANDOFF)/MANIFEST.txt

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES)
	python3 flow/handoff_report.py manifest $(HANDOFF) $(RUN_NAME) $@ $(RELEASE)

$(HANDOFF)/loess_h2s.gds: $(PD)/final.odb
	@mkdir -p $(HANDOFF)/checks $(LOG)
	cp $(PD)/final.gds $@

# The netlist comes from the same session as the abstract.
$(HANDOFF)/loess_h2s.lef: $(PD)/final.odb
	@mkdir -p $(HANDOFF)/checks $(LOG)
	HANDOFF_STEP=abstract $(HANDOFF_ENV) $(TIME) $(OPENROAD) flow/handoff.tcl > $(LOG)/handoff_abstract.log
	HANDOFF_LEF=$@ HANDOFF_LEF_REPORT=$(HANDOFF)/checks/loess_h2s_lef_readback.txt $(OPENROAD) flow/handoff_lef.tcl \
	  > $(LOG)/handoff_lef.log || { rm -f $@; exit 1; }

# The func sessions extract the parasitics of their corner, which the shift
# sessions and the constraint checks read. The Liberty writer times the
# constraints' driving cells into the model's pins in OpenSTA, with the
# netlist's ports.
HANDOFF_LIBERTY = python3 flow/handoff_liberty.py $(HANDOFF)/checks/loess_h2s_$(1)_nominal.lib \
  $(HANDOFF)/checks/loess_h2s_$(1)_arcs.txt $(HANDOFF)/checks/loess_h2s_$(1)_environment.sdc $(HANDOFF)/loess_h2s.v \
  $(firstword $(subst _, ,$(1))) $(HANDOFF)/loess_h2s_$(1).lib $(HANDOFF)/loess_h2s_$(1)_early.lib
$(HANDOFF)/loess_h2s_func_%.lib: $(PD)/final.odb $(HANDOFF)/loess_h2s.lef
	@mkdir -p $(HANDOFF)/checks $(LOG)
	HANDOFF_STEP=model HANDOFF_MODE=func HANDOFF_CORNER=$* $(HANDOFF_ENV) $(TIME) $(OPENROAD) flow/handoff.tcl \
	  > $(LOG)/handoff_func_$*.log
	$(call HANDOFF_LIBERTY,func_$*)

$(HANDOFF)/loess_h2s_shift_%.lib: $(HANDOFF)/loess_h2s_func_%.lib
	HANDOFF_STEP=model HANDOFF_MODE=shift HANDOFF_CORNER=$* $(HANDOFF_ENV) $(TIME) $(OPENROAD) flow/handoff.tcl \
	  > $(LOG)/handoff_shift_$*.log
	$(call HANDOFF_LIBERTY,shift_$*)

# Each SDC is written in one session and read back alone in another, which
# fails when the slack of a clock pair differs.
$(HANDOFF)/loess_h2s_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/loess_h2s_func_$(corner).lib)
	HANDOFF_STEP=constraints HANDOFF_MODE=$* $(HANDOFF_ENV) $(TIME) $(OPENROAD) flow/handoff.tcl > $(LOG)/handoff_constraints_$*.log
	HANDOFF_MODE=$* $(HANDOFF_ENV) $(TIME) $(OPENROAD) flow/handoff_constraints.tcl > $(LOG)/handoff_readback_$*.log \
	  || { rm -f $@; exit 1; }

# The hold-buffer report of the final database is the one that hold-report
# writes to $(PD)/hold_buffers.txt. It is made once here, and sign-off's hold
# part asks for this copy, which the views have already made, instead of
# running the 23-minute report a second time. A failed report leaves no copy.
$(HANDOFF)/checks/hold_buffers.txt: $(PD)/final.odb
	@mkdir -p $(HANDOFF)/checks $(LOG)
	$(MAKE) hold-report HOLD_DB=$(PD)/final.odb
	cp $(PD)/hold_buffers.txt $@

# Timing with the hand-off SDC, one mode and corner per session (the hold
# table, and the block's side of the model check)
HANDOFF_TIMING := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/checks/loess_h2s_$(mode)_$(corner)_timing.txt))
$(HANDOFF)/checks/loess_h2s_%_timing.txt: $(HANDOFF)/loess_h2s_func.sdc $(HANDOFF)/loess_h2s_shift.sdc
	HANDOFF_STEP=timing HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) $(HANDOFF_ENV) \
	  $(TIME) $(OPENROAD) flow/handoff.tcl > $(LOG)/handoff_timing_$*.log

$(HANDOFF)/loess_h2s_hold.txt: $(HANDOFF_TIMING) $(HANDOFF)/checks/hold_buffers.txt
	python3 flow/handoff_report.py hold $(HANDOFF) $@

# Liberty model against the block: worst port slack of each interface in
# OpenSTA, with the model in a wrapper, against the block's with the
# hand-off SDC. A difference outside the tolerance of flow/handoff_model.py
# fails and leaves no report.
$(HANDOFF)/checks/loess_h2s_%_model_check.txt: $(HANDOFF)/loess_h2s_%.lib $(HANDOFF)/checks/loess_h2s_%_timing.txt
	python3 flow/handoff_model.py $(HANDOFF) $(word 1,$(subst _, ,$*)) $(word 2,$(subst _, ,$*)) \
	  > $(LOG)/handoff_model_check_$*.log || { cat $(LOG)/handoff_model_check_$*.log; rm -f $@; exit 1; }

# Insertion delay and skew of every tree, per mode and corner, and at SS the
# register spread and the macro clock leads
CLOCK_DB ?= $(PD)/6_cts.odb
CLOCK_CORNERS ?= slow fast
check-clocks: $(CLOCK_DB)
	@status=0; for mode in func shift; do for corner in $(CLOCK_CORNERS); do \
	  CHECK_DB=$(CLOCK_DB) CHECK_MODE=$$mode CHECK_CORNER=$$corner $(OPENROAD) flow/check_clocks.tcl \
	    > $(LOG)/check_clocks_$${mode}_$${corner}.log 2>&1 || status=1; \
	  cat $(PD)/check_clocks_$${mode}_$${corner}.txt 2>/dev/null || status=1; \
	done; done; exit $$status

# clk_core path from the port to the latest register, the earliest macro
# clock pin and the median register, stage by stage, at SS and FF
.PHONY: clock-path
clock-path: $(CLOCK_DB)
	@for corner in slow fast; do \
	  CHECK_DB=$(CLOCK_DB) CHECK_MODE=func CHECK_CORNER=$$corner $(OPENROAD) flow/clock_path.tcl \
	    > $(LOG)/clock_path_$${corner}.log 2>&1 || exit 1; \
	  cat $(PD)/clock_path_func_$${corner}.txt; \
	done

# Hold buffers against their share of the standard-cell area
HOLD_DB ?= $(PD)/6_cts.odb
hold-report: $(HOLD_DB)
	HOLD_DB=$(HOLD_DB) HOLD_CHAINS=$(PD)/5_place_chains.txt $(OPENROAD) flow/report_hold_buffers.tcl > $(LOG)/hold_report.log

# Floorplan and scan rules on the placed design
check-floorplan: $(PD)/5_place.odb
	$(OPENROAD) flow/check_floorplan.tcl > $(LOG)/check_floorplan.log

# Pictures of the placed design
images: $(PD)/5_place.odb
	$(OPENROAD) flow/write_def.tcl > $(LOG)/write_def.log
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(PD)/5_place.def -rd png_file=$(PD)/5_place.png -r flow/image.py

# CI: the flow through placement, failing on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply
ci-flow: $(PD)/5_place.odb
	$(OPENROAD) flow/check_flow.tcl > $(LOG)/check_flow.log
	$(OPENROAD) flow/check_floorplan.tcl > $(LOG)/check_floorplan.log

clean-pd:
	rm -rf $(PD)

# Verification scripts: four-state reset run of the RTL, scan shift through the placed netlist
.PHONY: xreset scan-shift reset-crossing

xreset:
	tests/xreset/run.sh

reset-crossing:
	tests/reset_crossing/run.sh

scan-shift: $(PD)/5_place.odb
	python3 tests/scan/run.py

# Continuous integration, the README's test command: model tests, the
# four-state reset run, the reset-crossing check, the bench with mutants and
# coverage, the flow through placement with its checks, the early sign-off run
# on the placed database and the scan shift run
.PHONY: ci model-test bench early

model-test:
	python3 -m unittest discover model

bench:
	signoff run signoff/loess_h2s.toml --only lock,design,bench,mutants,coverage -j 6 --out build/ci/bench

early: $(PD)/5_place.odb
	signoff run signoff/loess_h2s.toml --early $(PD)/5_place.odb -j 4 --out build/ci/early

# The bench checks and the flow run side by side, 6 and 8 threads
ci: model-test xreset reset-crossing
	$(MAKE) -j 2 bench ci-flow
	$(MAKE) early scan-shift

# Own checks on the final database: SLVT share, utilization and shift-mode
# hold by scan chain. Each writes its report under build/pd and fails on a
# miss or on an input it can't read.
.PHONY: check-vt check-utilization shift-hold scan-shift-final signoff

FINAL_DB := $(PD)/final.odb
FINAL_SPEF := $(PD)/9_eco.spef

VT_DB ?= $(FINAL_DB)
check-vt:
	@mkdir -p $(LOG)
	VT_DB=$(VT_DB) $(OPENROAD) flow/check_vt.tcl > $(LOG)/check_vt.log 2>&1; \
	  status=$$?; cat $(PD)/vt_share.txt; exit $$status

UTILIZATION_DB ?= $(FINAL_DB)
check-utilization:
	@mkdir -p $(LOG)
	UTILIZATION_DB=$(UTILIZATION_DB) $(OPENROAD) flow/check_utilization.tcl > $(LOG)/check_utilization.log 2>&1; \
	  status=$$?; cat $(PD)/utilization.txt; exit $$status

SHIFT_DB ?= $(FINAL_DB)
SHIFT_SPEF ?= $(FINAL_SPEF)
SHIFT_CHAINS ?= $(PD)/5_place_chains.txt
shift-hold:
	@mkdir -p $(LOG)
	SHIFT_DB=$(SHIFT_DB) SHIFT_SPEF=$(SHIFT_SPEF) SHIFT_CHAINS=$(SHIFT_CHAINS) $(OPENROAD) flow/report_shift_hold.tcl \
	  > $(LOG)/shift_hold.log 2>&1; status=$$?; cat $(PD)/shift_hold.txt; exit $$status

scan-shift-final:
	SCAN_DATABASE=$(FINAL_DB) SCAN_WORK=build/scan/final python3 tests/scan/run.py

# Pictures of the final layout: cells by unit with the macros named, and
# the clk_core tree
.PHONY: image-units image-tree
$(PD)/final_layout.txt: $(PD)/final.odb flow/dump_layout.tcl flow/clock_tree.tcl
	@mkdir -p $(LOG)
	LAYOUT_DB=$(PD)/final.odb LAYOUT_FILE=$@ $(OPENROAD) flow/dump_layout.tcl > $(LOG)/dump_layout.log

image-units: $(PD)/final_layout.txt
	klayout -zz -rd layout_file=$< -rd png_file=$(PD)/final_units.png -r flow/image_units.py

image-tree: $(PD)/final_layout.txt
	klayout -zz -rd layout_file=$< -rd png_file=$(PD)/final_clock_tree.png -r flow/image_tree.py

# Pin map by port group for the integration notes
.PHONY: report-pins
PINS_DB ?= $(FINAL_DB)
report-pins:
	@mkdir -p $(LOG)
	PINS_DB=$(PINS_DB) $(OPENROAD) flow/report_pins.tcl > $(LOG)/report_pins.log 2>&1; \
	  status=$$?; cat $(PD)/pins.txt; exit $$status

# Sign-off: the build to GDS and views, the sign-off command, then our own
# checks on the final database. Every part runs even when an earlier one
# fails, except that nothing is judged without a fresh GDS, because the
# database left in build/pd would then be an old one. Each part gives one
# line of build/signoff/summary.txt, and any FAIL there fails the target.
SIGNOFF_DIR := build/signoff
SUMMARY := $(SIGNOFF_DIR)/summary.txt
# --record renews runs/signoff.csv from this run
SIGNOFF_FLAGS ?=

# Part name, report, command, and the part without which it is not run
# (default gds). The command's output goes to the part's log, whose last line
# is the sign-off command's verdict.
define signoff_part
	@if grep -q '^FAIL $(or $(4),gds) ' $(SUMMARY); then verdict=FAIL; note=" (not run, $(or $(4),gds) failed)"; \
	elif ( $(3) ) > $(SIGNOFF_DIR)/$(1).log 2>&1; then verdict=PASS; note=""; \
	else verdict=FAIL; note=""; fi; \
	printf '%-4s %-12s %s%s\n' $$verdict $(1) '$(2)' "$$note" | tee -a $(SUMMARY)
endef

signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SUMMARY)
	@touch $(SUMMARY)
	$(call signoff_part,gds,$(SIGNOFF_DIR)/gds.log,$(MAKE) final)
	$(call signoff_part,eco,$(PD)/9_eco_status.txt,cat $(PD)/9_eco_status.txt && grep -Eq '^(applied|not needed)' $(PD)/9_eco_status.txt)
	$(call signoff_part,views,$(SIGNOFF_DIR)/views.log,$(MAKE) views)
	-$(MAKE) -j 3 signoff-command signoff-hold signoff-checks
	@! grep -q '^FAIL' $(SUMMARY)

# The sign-off command and the own checks read the final database side by
# side; the hold-buffer report alone takes about 20 minutes.
.PHONY: signoff-command signoff-hold signoff-checks
signoff-command:
	$(call signoff_part,signoff,$(SIGNOFF_DIR)/loess_h2s/report.json,signoff run signoff/loess_h2s.toml -j 8 $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_DIR)/loess_h2s; tail -n 1 $(SIGNOFF_DIR)/signoff.log | grep -Eq '^SIGNOFF (PASS|OPEN)')

signoff-hold:
	$(call signoff_part,hold-buffers,$(PD)/hold_buffers.txt,$(MAKE) $(HANDOFF)/checks/hold_buffers.txt)

signoff-checks:
	$(call signoff_part,vt,$(PD)/vt_share.txt,$(MAKE) check-vt VT_DB=$(FINAL_DB))
	$(call signoff_part,utilization,$(PD)/utilization.txt,$(MAKE) check-utilization UTILIZATION_DB=$(FINAL_DB))
	$(call signoff_part,shift-hold,$(PD)/shift_hold.txt,$(MAKE) shift-hold SHIFT_DB=$(FINAL_DB) SHIFT_SPEF=$(FINAL_SPEF))
	$(call signoff_part,clocks,$(PD)/check_clocks_*.txt,CHECK_SPEF=$(FINAL_SPEF) $(MAKE) check-clocks CLOCK_DB=$(FINAL_DB))
	$(call signoff_part,floorplan,$(LOG)/check_floorplan.log,$(MAKE) check-floorplan)
	$(call signoff_part,constraints,$(SIGNOFF_DIR)/constraints.log,CHECK_FLOW_DB=$(FINAL_DB) $(OPENROAD) flow/check_flow.tcl)
	$(call signoff_part,xreset,build/xreset/xreset.log,$(MAKE) xreset)
	$(call signoff_part,reset-crossing,$(SIGNOFF_DIR)/reset-crossing.log,$(MAKE) reset-crossing)
	$(call signoff_part,scan-shift,build/scan/final/scan.log,$(MAKE) scan-shift-final)
