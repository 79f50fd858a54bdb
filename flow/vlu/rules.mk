# BANK VIEWS
# The top is implemented against a committed snapshot of the routed bank's views: its abstract, one timing view a corner (each written in a session of its own) and its registers' mean clock latency. The top can then be built side by side with the bank, and the sign-off views need not wait for anything but the bank. make vlu_bank-snapshot refreshes the snapshot from the sign-off views below; the top's sign-off always reads those, so any change of the bank since the snapshot shows there.
bank_views := flow/vlu/bank_views
bank_corners := SS TT FF
snapshot_note ?= bank built from commit $(shell git rev-parse --short HEAD)

vlu_bank-snapshot: vlu_bank-views
	flow/vlu/snapshot.sh $(final_views) $(bank_views) "$(snapshot_note)"

# SIGN-OFF VIEWS
# The top's sign-off, its flat timing and the hand-off read the views of the routed bank.
final_views := build/vlu_bank/views
final_source := build/vlu_bank/6_final.odb

$(final_views)/abstract.stamp: $(final_source) flow/lib/abstract.tcl flow/lib/platform.tcl flow/lib/report.tcl flow/vlu_bank/setup.tcl flow/vlu_bank/func.sdc FORCE
	$(stamp)
$(final_views)/vlu_bank.lef: $(final_views)/abstract.stamp
	$(call run,vlu_bank,abstract_lef,VIEW=lef SOURCE=$(final_source) $(call openroad,abstract))
$(final_views)/vlu_bank_%.lib: $(final_views)/abstract.stamp
	$(call run,vlu_bank,abstract_$*,VIEW=$* SOURCE=$(final_source) $(call openroad,abstract))

vlu_bank-views: $(final_views)/vlu_bank.lef $(foreach corner,$(bank_corners),$(final_views)/vlu_bank_$(corner).lib)

# TOP LEVEL
# The top's file list leaves out the bank's own module, which synthesis takes as a black box from the bank's timing view. Only the bank's ports matter there, so a new view alone does not start synthesis again.
vlu_rtl := $(filter-out rtl/vlu_bank.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
vlu_views := $(bank_views)/vlu_bank.lef $(foreach corner,$(bank_corners),$(bank_views)/vlu_bank_$(corner).lib)
vlu_common := flow/lib/platform.tcl flow/lib/report.tcl flow/lib/blocks.tcl flow/vlu/setup.tcl flow/vlu/func.sdc $(vlu_views)
vlu_stage = $(call run,vlu,$(1),STAGE=$(1) $(call openroad,blocks))

build/vlu/synth.stamp: $(vlu_rtl) rtl/vlu_bank.sv design.json flow/lib/synth.tcl flow/lib/synth_blocks.tcl flow/vlu/setup.tcl FORCE | $(bank_views)/vlu_bank_SS.lib
	$(stamp)
build/vlu/1_synth.v: build/vlu/synth.stamp
	$(call run,vlu,synth,RTL="$(vlu_rtl)" yosys -c flow/lib/synth_blocks.tcl)

build/vlu/floorplan.stamp: build/vlu/1_synth.v $(vlu_common) flow/lib/floorplan.tcl flow/lib/pins.tcl flow/vlu/floorplan.tcl FORCE
	$(stamp)
build/vlu/2_floorplan.odb: build/vlu/floorplan.stamp
	$(call vlu_stage,floorplan)

build/vlu/place.stamp: build/vlu/2_floorplan.odb $(vlu_common) flow/lib/place.tcl flow/vlu/spares.tcl FORCE
	$(stamp)
build/vlu/3_place.odb: build/vlu/place.stamp
	$(call vlu_stage,place)

build/vlu/scan.stamp: build/vlu/3_place.odb $(vlu_common) flow/lib/dft.tcl flow/lib/scan.tcl FORCE
	$(stamp)
build/vlu/3_scan.odb: build/vlu/scan.stamp
	$(call run,vlu,scan,STAGE=dft $(call openroad,blocks))

build/vlu/cts.stamp: build/vlu/3_scan.odb $(vlu_common) $(bank_views)/vlu_bank_SS.latency flow/lib/cts.tcl flow/vlu/clock.tcl flow/vlu/timing_repair.tcl flow/vlu/delay_cells.tcl FORCE
	$(stamp)
build/vlu/4_cts.odb: build/vlu/cts.stamp
	$(call run,vlu,cts,DATABASE=build/vlu/3_scan.odb STAGE=cts $(call openroad,blocks))

build/vlu/grt.stamp: build/vlu/4_cts.odb $(vlu_common) flow/lib/grt.tcl FORCE
	$(stamp)
build/vlu/5_1_global_route.odb: build/vlu/grt.stamp
	$(call vlu_stage,grt)

build/vlu/route.stamp: build/vlu/5_1_global_route.odb $(vlu_common) flow/lib/route.tcl FORCE
	$(stamp)
# Detailed routing, in the route and eco stages, runs on 14 threads whatever THREADS is, so that a rebuild repeats the route.
route_threads := 14
vlu_route_stage = $(call run,vlu,$(1),STAGE=$(1) THREADS=$(route_threads) openroad -no_init -exit -threads $(route_threads) flow/lib/blocks.tcl)
build/vlu/5_route.odb: build/vlu/route.stamp
	$(call vlu_route_stage,route)

build/vlu/eco.stamp: build/vlu/5_route.odb $(vlu_common) flow/vlu/eco.tcl flow/vlu/eco_timing.tcl flow/vlu/long_wires.tcl flow/vlu/timing_repair.tcl flow/vlu/delay_cells.tcl flow/lib/names.tcl flow/lib/extract.tcl flow/lib/eco.tcl flow/lib/eco_state.tcl flow/lib/clock_slew.tcl flow/lib/eco_route.tcl FORCE
	$(stamp)
build/vlu/5_2_eco.odb: build/vlu/eco.stamp
	$(call vlu_stage,extract)
	$(call vlu_route_stage,eco)

# ROUND ON THE ROUTED WIRES
# The eco stage repairs on the route's extraction, where the nets that it changes have no wires, so the top's eco stage ends in a round on its own routed and extracted result: leaf drivers over the clock slew limit and cells on failing setup paths are resized, hold misses get delay cells at their pins, and only those cells' nets are routed again.
build/vlu/eco_round.stamp: build/vlu/5_2_eco.odb $(vlu_common) flow/lib/names.tcl flow/lib/extract.tcl flow/lib/eco_round.tcl flow/lib/eco_state.tcl flow/lib/clock_slew.tcl flow/vlu/delay_cells.tcl flow/lib/eco_route.tcl FORCE
	$(stamp)
build/vlu/5_3_eco_round.odb: build/vlu/eco_round.stamp
	$(call run,vlu,eco_round_extract,EXTRACT=5_2_eco STAGE=extract $(call openroad,blocks))
	$(call run,vlu,eco_round,ROUND_FROM=5_2_eco ROUND_TO=5_3_eco_round ROUND_SIZING=1 STAGE=eco_round THREADS=$(route_threads) openroad -no_init -exit -threads $(route_threads) flow/lib/blocks.tcl)

# LAST VIOLATIONS
# What the round leaves is mended on its routed and extracted result: far clock gate enable drivers move to their gates, cells on the remaining setup paths are sized one at a time, and hold misses without room at their pins get a delay cell further up the path.
build/vlu/eco_fix.stamp: build/vlu/5_3_eco_round.odb $(vlu_common) flow/lib/names.tcl flow/lib/extract.tcl flow/lib/eco_fix.tcl flow/lib/eco_state.tcl flow/vlu/delay_cells.tcl flow/lib/eco_route.tcl FORCE
	$(stamp)
build/vlu/5_4_eco_fix.odb: build/vlu/eco_fix.stamp
	$(call run,vlu,eco_fix_extract,EXTRACT=5_3_eco_round STAGE=extract $(call openroad,blocks))
	$(call run,vlu,eco_fix,FIX_FROM=5_3_eco_round FIX_TO=5_4_eco_fix STAGE=eco_fix THREADS=$(route_threads) openroad -no_init -exit -threads $(route_threads) flow/lib/blocks.tcl)

build/vlu/finish.stamp: build/vlu/5_4_eco_fix.odb $(vlu_common) flow/lib/names.tcl flow/lib/finish.tcl FORCE
	$(stamp)
build/vlu/6_final.odb: build/vlu/finish.stamp
	$(call run,vlu,finish,FINISH_SOURCE=build/vlu/5_4_eco_fix.odb STAGE=finish $(call openroad,blocks))

# GDS
# KLayout streams the final DEF with the kit's layouts. The bank streams from its own GDS once that exists, and until then as the empty cell of its abstract, like the SRAMs.
top_kit := $(FLOW_HOME)/platforms/asap7
top_lefs := $(top_kit)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R,$(top_kit)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(top_kit)/lef/fakeram_256x64.lef $(bank_views)/vlu_bank.lef
top_gds = $(foreach vt,L R,$(top_kit)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(wildcard build/vlu_bank/6_final.gds)

build/vlu/6_final.gds: build/vlu/6_final.odb $(wildcard build/vlu_bank/6_final.gds)
	@mkdir -p $(@D)/logs
	@echo "gds vlu"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(top_kit)/KLayout/asap7.lyt --output $(@D)/klayout.lyt \
	  --lef-files $(top_lefs) --reference-dir $(@D) > $(@D)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*|vlu_bank$$' klayout -zz -rd design_name=vlu -rd in_def=$(@D)/6_final.def -rd in_files="$(top_gds)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(@D)/logs/gds.log 2>&1 || { tail -20 $(@D)/logs/gds.log; exit 1; }

vlu-synth: build/vlu/1_synth.v
vlu-floorplan: build/vlu/2_floorplan.odb
vlu-place: build/vlu/3_place.odb
vlu-scan: build/vlu/3_scan.odb
vlu-cts: build/vlu/4_cts.odb
vlu-grt: build/vlu/5_1_global_route.odb
vlu-route: build/vlu/5_route.odb
vlu-eco: build/vlu/5_2_eco.odb
vlu-eco-round: build/vlu/5_3_eco_round.odb
vlu-eco-fix: build/vlu/5_4_eco_fix.odb
vlu-finish: build/vlu/6_final.odb
vlu-gds: build/vlu/6_final.gds
vlu: vlu-gds

# Constraints and taps on the placed top, and on its synthesized netlist.
vlu-early: build/vlu/3_place.odb $(vlu_views)
	signoff run -j $(THREADS) signoff/vlu.toml --early build/vlu/3_place.odb -D bank_views=$(bank_views) --out build/signoff_early_vlu
vlu-early-synth: build/vlu/1_synth.v $(vlu_views)
	signoff run -j $(THREADS) signoff/vlu.toml --early build/vlu/1_synth.v -D bank_views=$(bank_views) --out build/signoff_early_vlu_synth

vlu-image:
	@mkdir -p build/vlu/reports build/vlu/logs
	QT_QPA_PLATFORM=offscreen LEVEL=vlu OUT=build/vlu openroad -no_init -exit flow/lib/image.tcl > build/vlu/logs/image.log 2>&1

vlu-clean:
	rm -rf build/vlu

.PHONY: vlu vlu_bank-snapshot vlu_bank-views $(addprefix vlu-,synth floorplan place scan cts grt route eco eco-round eco-fix finish gds early early-synth image clean)
