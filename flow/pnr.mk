OPENROAD ?= openroad
PYTHON_EXE ?= python3

PNR_LIB := flow/lib/read.tcl flow/lib/report.tcl
PART_VIEWS := build/prp_part/prp_part.lef build/prp_part/prp_part_ss.lib \
  build/prp_part/prp_part_tt.lib build/prp_part/prp_part_ff.lib

# One OpenROAD session per stage, with its log, run time and peak memory under build/BLOCK/logs.
# Arguments: block, stage script, log name, extra environment.
define openroad_stage
	@mkdir -p build/$(1)/logs
	@echo "openroad: $(1) $(3)"
	@BLOCK=$(1) $(4) /usr/bin/time -f "$(3) %e s %M kB" -o build/$(1)/logs/$(3).time \
	  $(OPENROAD) -exit -no_init -no_splash flow/lib/$(2).tcl \
	  > build/$(1)/logs/$(3).log 2>&1 || { tail -n 30 build/$(1)/logs/$(3).log; exit 1; }
	@cat build/$(1)/logs/$(3).time
endef

.PHONY: floorplan-part place-part cts-part route-part final-part \
  floorplan-top place-top cts-top route-top final-top ir-top \
  check-floorplan check-floorplan-part check-floorplan-top pictures pictures-final

# PARTITION
floorplan-part: build/prp_part/floorplan.odb
place-part: build/prp_part/place.odb
abstract-part: $(PART_VIEWS)

build/prp_part/floorplan.odb: $(call content,build/prp_part/synth.v constraints/prp_part.func.sdc \
  flow/lib/floorplan.tcl flow/lib/pdn.tcl flow/lib/scan_swap.tcl flow/prp_part/floorplan.tcl $(PNR_LIB))
	$(call openroad_stage,prp_part,floorplan,floorplan)

build/prp_part/place.odb: $(call content,build/prp_part/floorplan.odb flow/lib/place.tcl \
  flow/lib/scan_stitch.tcl flow/prp_part/clock.tcl)
	$(call openroad_stage,prp_part,place,place)

# Stages after placement run on twelve threads and repair against the slow and fast corners.
# Results repeat exactly only at the same thread count. Twelve leaves room for the partition's
# sign-off run beside the top's layout on this 15-core machine.
LATE_THREADS ?= 12
LATE_STAGE := THREADS=$(LATE_THREADS) CORNERS="SS FF"
KLAYOUT ?= klayout
CELL_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

cts-part: build/prp_part/cts.odb
route-part: build/prp_part/route.odb
final-part: build/prp_part/final.odb build/prp_part/final.gds

build/prp_part/clock_tree.odb: $(call content,build/prp_part/place.odb flow/lib/cts.tcl flow/lib/scan_reorder.tcl \
  flow/prp_part/clock.tcl flow/prp_part/clock_root.tcl flow/prp_part/clock_leaves.tcl)
	$(call openroad_stage,prp_part,cts,cts,$(LATE_STAGE))

build/prp_part/cts.odb: $(call content,build/prp_part/clock_tree.odb flow/lib/cts_repair.tcl)
	$(call openroad_stage,prp_part,cts_repair,cts_repair,$(LATE_STAGE))

build/prp_part/route.odb: $(call content,build/prp_part/cts.odb flow/lib/route.tcl flow/lib/scan_enable_split.tcl)
	$(call openroad_stage,prp_part,route,route,$(LATE_STAGE))

# The top's ECO stage repairs what the extracted parasitics of the routed database still show,
# and routes the block again on new guides, in two rounds. It reads the partition's clock latency from the
# partition's final report. The partition's detailed route in that stage grew past 30 GB and
# was stopped by the system (eco-part-4), so its ECO only swaps threshold flavours, which keeps
# every wire.
build/prp_top/eco.odb: $(call content,build/prp_top/route.odb flow/lib/eco.tcl flow/lib/useful_skew.tcl \
  flow/prp_top/trunk_guides.tcl build/prp_part/reports/final_ss.rpt)
	$(call openroad_stage,prp_top,eco,eco,$(LATE_STAGE))

# A second round of the same ECO on the first one's routed database.
build/prp_top/eco2.odb: $(call content,build/prp_top/eco.odb flow/lib/eco.tcl flow/lib/useful_skew.tcl \
  flow/prp_top/trunk_guides.tcl build/prp_part/reports/final_ss.rpt)
	$(call openroad_stage,prp_top,eco,eco2,$(LATE_STAGE) ECO_SOURCE=eco)

build/prp_part/reports/eco_swaps.txt: $(call content,build/prp_part/route.odb flow/lib/eco_swap.tcl)
	$(call openroad_stage,prp_part,eco_swap,eco_swap,$(LATE_STAGE))

build/prp_part/eco.odb: $(call content,build/prp_part/reports/eco_swaps.txt flow/lib/eco_apply.tcl)
	$(call openroad_stage,prp_part,eco_apply,eco_apply)

# Make would take the DEF and the netlist for intermediate files of the pattern and delete them.
.PRECIOUS: build/%/final.def build/%/final.v

build/prp_part/final.odb build/prp_part/final.def build/prp_part/final.v \
  build/prp_part/reports/final_ss.rpt &: $(call content,build/prp_part/eco.odb flow/lib/final.tcl)
	$(call openroad_stage,prp_part,final,final,FINAL_SOURCE=eco)

# Leaf copies that the second round left on long input wires move halfway to their drivers, and
# the block is routed again.
build/prp_top/leaves.odb: $(call content,build/prp_top/eco2.odb flow/lib/eco_leaves.tcl \
  flow/prp_top/trunk_guides.tcl)
	$(call openroad_stage,prp_top,eco_leaves,leaves,$(LATE_STAGE))

# The clock root and the latest leaf drivers take the fast flavour, which keeps every wire.
build/prp_top/reports/clockvt_swaps.txt: $(call content,build/prp_top/leaves.odb flow/lib/eco_clock_vt.tcl)
	$(call openroad_stage,prp_top,eco_clock_vt,clockvt,$(LATE_STAGE))

build/prp_top/clockvt.odb: $(call content,build/prp_top/leaves.odb build/prp_top/reports/clockvt_swaps.txt \
  flow/lib/eco_clock_vt_apply.tcl)
	$(call openroad_stage,prp_top,eco_clock_vt_apply,clockvt_apply)

# The top's last step swaps threshold flavours on that database, as the partition's ECO does, so
# that no wire moves after the last repair.
build/prp_top/reports/swap_swaps.txt: $(call content,build/prp_top/clockvt.odb flow/lib/eco_swap.tcl)
	$(call openroad_stage,prp_top,eco_swap,swap_find,$(LATE_STAGE) SWAP_SOURCE=clockvt)

build/prp_top/swap.odb: $(call content,build/prp_top/clockvt.odb build/prp_top/reports/swap_swaps.txt \
  flow/lib/eco_apply.tcl)
	$(call openroad_stage,prp_top,eco_apply,swap_apply,SWAP_SOURCE=clockvt)

build/prp_top/final.odb build/prp_top/final.def build/prp_top/final.v &: \
  $(call content,build/prp_top/swap.odb flow/lib/final.tcl)
	$(call openroad_stage,prp_top,final,final,FINAL_SOURCE=swap)

# GDS
# The layer map comes from the platform's KLayout technology, with LEF paths for this block.
build/%/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach ram,fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef) \
	  $(if $(filter prp_top,$*),$(abspath build/prp_part/prp_part.lef)) \
	  --reference-dir $(abspath build/$*)

build/prp_part/final.gds: $(call content,build/prp_part/final.def) build/prp_part/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f "gds %e s %M kB" -o build/prp_part/logs/gds.time \
	  $(KLAYOUT) -zz -rd design_name=prp_part -rd in_def=build/prp_part/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=build/prp_part/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > build/prp_part/logs/gds.log 2>&1 || { tail -n 30 build/prp_part/logs/gds.log; exit 1; }

# The timing views are written one corner a session, since a session with several corners
# gives every view the slow clock-to-output.
# VIEW_SOURCE = place gives views of the placed partition, so that the top can be placed early.
VIEW_SOURCE ?= final
$(PART_VIEWS) &: $(call content,build/prp_part/$(VIEW_SOURCE).odb flow/lib/abstract.tcl)
	$(call openroad_stage,prp_part,abstract,abstract_ss,CORNER=SS VIEW_SOURCE=$(VIEW_SOURCE))
	$(call openroad_stage,prp_part,abstract,abstract_tt,CORNER=TT VIEW_SOURCE=$(VIEW_SOURCE))
	$(call openroad_stage,prp_part,abstract,abstract_ff,CORNER=FF VIEW_SOURCE=$(VIEW_SOURCE))

# TOP
floorplan-top: build/prp_top/floorplan.odb
place-top: build/prp_top/place.odb
ir-top: build/prp_top/reports/ir_floorplan.rpt

build/prp_top/floorplan.odb: $(call content,build/prp_top/synth.v constraints/prp_top.func.sdc \
  $(PART_VIEWS) flow/lib/floorplan.tcl flow/lib/pdn.tcl flow/lib/bumps.tcl flow/lib/scan_swap.tcl \
  flow/prp_top/floorplan.tcl $(PNR_LIB))
	$(call openroad_stage,prp_top,floorplan,floorplan)

build/prp_top/place.odb: $(call content,build/prp_top/floorplan.odb flow/lib/place.tcl \
  flow/lib/scan_stitch.tcl flow/prp_top/clock.tcl flow/prp_top/place.tcl)
	$(call openroad_stage,prp_top,place,place)

cts-top: build/prp_top/cts.odb
route-top: build/prp_top/route.odb
final-top: build/prp_top/final.odb build/prp_top/final.gds

build/prp_top/clock_tree.odb: $(call content,build/prp_top/place.odb flow/lib/cts.tcl flow/lib/scan_reorder.tcl \
  flow/prp_top/clock_root.tcl flow/prp_top/clock_leaves.tcl build/prp_part/reports/final_ss.rpt)
	$(call openroad_stage,prp_top,cts,cts,$(LATE_STAGE))

build/prp_top/cts.odb: $(call content,build/prp_top/clock_tree.odb flow/lib/cts_repair.tcl)
	$(call openroad_stage,prp_top,cts_repair,cts_repair,$(LATE_STAGE))

build/prp_top/route.odb: $(call content,build/prp_top/cts.odb flow/lib/route.tcl \
  flow/lib/scan_enable_split.tcl flow/prp_top/channels.tcl flow/prp_top/trunk_guides.tcl)
	$(call openroad_stage,prp_top,route,route,$(LATE_STAGE))

build/prp_top/final.gds: $(call content,build/prp_top/final.def build/prp_part/final.gds) build/prp_top/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f "gds %e s %M kB" -o build/prp_top/logs/gds.time \
	  $(KLAYOUT) -zz -rd design_name=prp_top -rd in_def=build/prp_top/final.def \
	  -rd in_files="$(CELL_GDS) build/prp_part/final.gds" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=build/prp_top/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > build/prp_top/logs/gds.log 2>&1 || { tail -n 30 build/prp_top/logs/gds.log; exit 1; }

build/prp_top/reports/ir_floorplan.rpt: $(call content,build/prp_top/floorplan.odb flow/lib/ir.tcl)
	$(call openroad_stage,prp_top,ir,ir_floorplan,STAGE=floorplan)

# CHECKS AND PICTURES
check-floorplan: check-floorplan-part check-floorplan-top

check-floorplan-part: build/prp_part/place.odb
	$(PYTHON_EXE) scripts/check_floorplan.py prp_part --require-scan $(CHECK_FLAGS)

check-floorplan-top: build/prp_top/place.odb
	$(PYTHON_EXE) scripts/check_floorplan.py prp_top --require-scan $(CHECK_FLAGS)

pictures: build/prp_part/place.odb build/prp_top/place.odb
	$(PYTHON_EXE) scripts/layout_picture.py build/prp_part/place.odb runs/prp_part_place.png --width 600
	$(PYTHON_EXE) scripts/layout_picture.py build/prp_top/place.odb runs/prp_top_place.png --width 1400

# Routed layouts and full-load drop maps of each level, after sign-off. The drop maps show the
# top's own cells and the partition's, and leave the other level white.
pictures-final: build/prp_part/final.odb build/prp_top/final.odb
	$(PYTHON_EXE) scripts/layout_picture.py build/prp_part/final.odb runs/prp_part_route.png --width 600
	$(PYTHON_EXE) scripts/layout_picture.py build/prp_top/final.odb runs/prp_top_route.png --width 1400
	$(PYTHON_EXE) scripts/ir_map.py build/signoff/prp_part/ir/VDD.voltage.csv runs/prp_part_ir_vdd.png \
	  --supply 0.7 --bin 1
	$(PYTHON_EXE) scripts/ir_map.py build/signoff/prp_top/ir/VDD.voltage.csv runs/prp_top_ir_vdd.png \
	  --supply 0.7 --bin 2
	$(PYTHON_EXE) scripts/ir_map.py build/signoff/prp_part/ir/VSS.voltage.csv runs/prp_part_ir_vss.png \
	  --supply 0 --bin 1
	$(PYTHON_EXE) scripts/ir_map.py build/signoff/prp_top/ir/VSS.voltage.csv runs/prp_top_ir_vss.png \
	  --supply 0 --bin 2
