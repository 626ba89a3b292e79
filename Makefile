# Implementation flow of loess_h2s: synthesis to placement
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
TIME := /usr/bin/time -f "%C: %e s, %M kB" -a -o $(LOG)/times.txt
OPENROAD := openroad -no_init -exit

export RESULT_DIR := $(PD)
export MERGED_LIB := $(PD)/lib/merged_ss.lib

.PHONY: synth floorplan scan pdn place ci-flow check-floorplan images clean-pd FORCE

synth: $(PD)/1_synth.v
floorplan: $(PD)/2_floorplan.odb
scan: $(PD)/3_scan.odb
pdn: $(PD)/4_pdn.odb
place: $(PD)/5_place.odb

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
.PHONY: xreset scan-shift

xreset:
	tests/xreset/run.sh

scan-shift: $(PD)/5_place.odb
	python3 tests/scan/run.py

# Continuous integration, the README's test command: model tests, the bench
# with mutants and coverage, the four-state reset run, the flow through
# placement with its checks, the early sign-off run on the placed database and
# the scan shift run
.PHONY: ci model-test bench early

model-test:
	python3 -m unittest discover model

bench:
	signoff run signoff/loess_h2s.toml --only lock,design,bench,mutants,coverage -j 6 --out build/ci/bench

early: $(PD)/5_place.odb
	signoff run signoff/loess_h2s.toml --early $(PD)/5_place.odb -j 4 --out build/ci/early

# The bench checks and the flow run side by side, 6 and 8 threads
ci: model-test xreset
	$(MAKE) -j 2 bench ci-flow
	$(MAKE) early scan-shift
