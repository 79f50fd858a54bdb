THREADS ?= 8
LEVELS := vlu_bank
STAGES := synth floorplan place scan cts grt route eco finish

export FLOW_HOME ?= /opt/orfs/flow
export THREADS

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all ci clean FORCE $(LEVELS) $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES) gds early image clean))

all: $(LEVELS)

# DESIGN FILES
rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

# CONTENT STAMPS
# A stage's stamp holds the hashes of its inputs and is rewritten only when one of them changes, so a stage reruns on a change of content, not of time.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# STAGE RUNS
# Each run leaves its log and its time in seconds under the level's folder.
define run
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "$(2) $(1)"
	@start=$$(date +%s); \
	LEVEL=$(1) OUT=$(@D) $(3) > $(@D)/logs/$(2).log 2>&1 || { tail -20 $(@D)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start ))" >> $(@D)/times.txt
endef

openroad = openroad -no_init -exit -threads $(THREADS) flow/lib/$(1).tcl

# KIT VIEWS FOR STREAMING
kit := $(FLOW_HOME)/platforms/asap7
kit_lefs := $(kit)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R,$(kit)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(kit)/lef/fakeram_256x64.lef
kit_gds := $(foreach vt,L R,$(kit)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define level_rules
$(1)_rtl := $$(call rtl_files,$(1))
$(1)_common := flow/lib/platform.tcl flow/lib/report.tcl flow/$(1)/setup.tcl flow/$(1)/func.sdc

build/$(1)/synth.stamp: $$($(1)_rtl) designs/$(1).json flow/lib/synth.tcl flow/$(1)/setup.tcl FORCE
	$$(stamp)
build/$(1)/1_synth.v: build/$(1)/synth.stamp
	$$(call run,$(1),synth,RTL="$$($(1)_rtl)" yosys -c flow/lib/synth.tcl)

build/$(1)/floorplan.stamp: build/$(1)/1_synth.v $$($(1)_common) flow/lib/floorplan.tcl flow/lib/pins.tcl flow/$(1)/floorplan.tcl FORCE
	$$(stamp)
build/$(1)/2_floorplan.odb: build/$(1)/floorplan.stamp
	$$(call run,$(1),floorplan,$$(call openroad,floorplan))

build/$(1)/place.stamp: build/$(1)/2_floorplan.odb $$($(1)_common) flow/lib/place.tcl FORCE
	$$(stamp)
build/$(1)/3_place.odb: build/$(1)/place.stamp
	$$(call run,$(1),place,$$(call openroad,place))

build/$(1)/scan.stamp: build/$(1)/3_place.odb $$($(1)_common) flow/lib/dft.tcl flow/lib/scan.tcl FORCE
	$$(stamp)
build/$(1)/3_scan.odb: build/$(1)/scan.stamp
	$$(call run,$(1),scan,$$(call openroad,dft))

build/$(1)/cts.stamp: build/$(1)/3_scan.odb $$($(1)_common) flow/lib/cts.tcl flow/$(1)/clock.tcl FORCE
	$$(stamp)
build/$(1)/4_cts.odb: build/$(1)/cts.stamp
	$$(call run,$(1),cts,DATABASE=build/$(1)/3_scan.odb $$(call openroad,cts))

build/$(1)/grt.stamp: build/$(1)/4_cts.odb $$($(1)_common) flow/lib/grt.tcl FORCE
	$$(stamp)
build/$(1)/5_1_global_route.odb: build/$(1)/grt.stamp
	$$(call run,$(1),grt,$$(call openroad,grt))

build/$(1)/route.stamp: build/$(1)/5_1_global_route.odb $$($(1)_common) flow/lib/route.tcl FORCE
	$$(stamp)
build/$(1)/5_route.odb: build/$(1)/route.stamp
	$$(call run,$(1),route,$$(call openroad,route))

# The ECO stage repairs on extracted wires as a level's eco_repair asks (off, light or full, in flow/LEVEL/eco.tcl), and routes only the nets that it changed.
build/$(1)/eco.stamp: build/$(1)/5_route.odb $$($(1)_common) flow/lib/names.tcl flow/lib/extract.tcl flow/lib/eco.tcl flow/lib/eco_state.tcl flow/lib/clock_slew.tcl flow/lib/eco_route.tcl $$(wildcard flow/$(1)/eco.tcl) FORCE
	$$(stamp)
build/$(1)/5_2_eco.odb: build/$(1)/eco.stamp
	$$(call run,$(1),extract,$$(call openroad,extract))
	$$(call run,$(1),eco,$$(call openroad,eco))

build/$(1)/finish.stamp: build/$(1)/5_2_eco.odb $$($(1)_common) flow/lib/names.tcl flow/lib/finish.tcl FORCE
	$$(stamp)
build/$(1)/6_final.odb: build/$(1)/finish.stamp
	$$(call run,$(1),finish,$$(call openroad,finish))

# GDS
# KLayout reads the final DEF with the kit's LEFs, replaces every cell by the kit's layout and leaves the SRAMs, which have none, as empty cells. A .lyt names its LEFs relative to the DEF's folder, so a run-time copy is written for that folder.
build/$(1)/6_final.gds: build/$(1)/6_final.odb
	@mkdir -p $$(@D)/logs
	@echo "gds $(1)"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(kit)/KLayout/asap7.lyt --output $$(@D)/klayout.lyt \
	  --lef-files $(kit_lefs) --reference-dir $$(@D) > $$(@D)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$$(@D)/6_final.def -rd in_files="$(kit_gds)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$$@ -rd tech_file=$$(@D)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py >> $$(@D)/logs/gds.log 2>&1 || { tail -20 $$(@D)/logs/gds.log; exit 1; }

$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-place: build/$(1)/3_place.odb
$(1)-scan: build/$(1)/3_scan.odb
$(1)-cts: build/$(1)/4_cts.odb
$(1)-grt: build/$(1)/5_1_global_route.odb
$(1)-route: build/$(1)/5_route.odb
$(1)-eco: build/$(1)/5_2_eco.odb
$(1)-finish: build/$(1)/6_final.odb
$(1)-gds: build/$(1)/6_final.gds
$(1): $(1)-gds

# Constraints and taps on the placed block.
$(1)-early: build/$(1)/3_place.odb
	signoff run -j $(THREADS) signoff/$(1).toml --early build/$(1)/3_place.odb --out build/signoff_early_$(1)

# Layout picture of the newest database.
$(1)-image:
	@mkdir -p build/$(1)/reports
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) OUT=build/$(1) openroad -no_init -exit flow/lib/image.tcl > build/$(1)/logs/image.log 2>&1

$(1)-clean:
	rm -rf build/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# CONTINUOUS INTEGRATION
# Sources, bench, mutants and coverage at both levels, the bank through placement with its floorplan check and early sign-off, and the top's constraints on its synthesized netlist, which reads the committed snapshot of the bank's views.
ci: vlu_bank-place
	signoff run -j $(THREADS) signoff/vlu.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci_vlu
	signoff run -j $(THREADS) signoff/vlu_bank.toml --only design,bench,mutants,coverage --out build/signoff_ci_vlu_bank
	$(MAKE) check-floorplan LEVEL=vlu_bank
	$(MAKE) check-floorplan-bad
	signoff run -j $(THREADS) signoff/vlu_bank.toml --early build/vlu_bank/3_place.odb --out build/signoff_early_vlu_bank
	$(MAKE) vlu-early-synth

include flow/vlu/rules.mk
include flow/signoff.mk
include scripts/checks.mk
include eco/rules.mk

# PROTOCOL MODELS
# Murphi models of the ordering rules, outside CI (Debian package rumur).
model:
	model/run.sh fixed

.PHONY: model

clean: $(addsuffix -clean,$(LEVELS))

FORCE:
