FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# A fixed thread count keeps placement and repair repeatable from run to run.
THREADS := 6

FLOW := build/flow
DB := $(FLOW)/db
REPORTS := $(FLOW)/reports
RESULTS := $(FLOW)/results/asap7/floro_vsu/base
STAGE := flow/stage.sh

RTL := rtl/vsu_pkg.sv $(filter-out rtl/vsu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/floro_vsu_func.sdc constraints/floro_vsu_shift.sdc
COMMON := flow/common.tcl $(SDC)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin, SDF and ICG cells are placed only on purpose, and
# RVT is read only for the port driver.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)"

OPENROAD := openroad -exit -no_init -threads $(THREADS)

# The flow repairs against 940 ps, so that the ECO revision only closes the gap
# between the flow's timing and sign-off's.
export VSU_CLK_PERIOD_PS := 940

# later stages, run in this order once their scripts are committed
LATER := scan_swap place scan_stitch repair detail_place cts global_route detail_route route_hold route_repair finish
BUILT := synth floorplan pdn $(shell for stage in $(LATER); do [ -f flow/$$stage.tcl ] || break; echo $$stage; done)

.PHONY: all synth floorplan pdn $(LATER) gds final clock-report ci-place early floorplan-check constraints-check scan-sim bump-sources four-state tag-check vt-mix utilization signoff function ci clean

all: $(lastword $(BUILT))

synth:
	@$(STAGE) synth $(RESULTS)/1_synth.odb $(RTL) constraints/floro_vsu_func.sdc flow/config.mk flow/synth.tcl \
	  -- sh -c '$(ORFS) clean_synth && $(ORFS) synth'
	@mkdir -p $(REPORTS)
	@cp $(FLOW)/reports/asap7/floro_vsu/base/synth_stat.txt $(REPORTS)/synth_stat.txt

floorplan: synth
	@mkdir -p $(DB) $(REPORTS)
	@$(STAGE) floorplan $(DB)/2_floorplan.odb $(RESULTS)/1_2_yosys.v $(COMMON) \
	  flow/floorplan.tcl flow/check_macros.tcl flow/check_sdc.tcl flow/picture.py \
	  -- sh -c 'IN_NETLIST=$(RESULTS)/1_2_yosys.v OUT_ODB=$(DB)/2_floorplan.odb REPORT_DIR=$(REPORTS) \
	      $(OPENROAD) flow/floorplan.tcl && \
	    IN_ODB=$(DB)/2_floorplan.odb REPORT_DIR=$(REPORTS) $(OPENROAD) flow/check_macros.tcl && \
	    IN_ODB=$(DB)/2_floorplan.odb REPORT_DIR=$(REPORTS) VSU_MODE=func $(OPENROAD) flow/check_sdc.tcl && \
	    IN_ODB=$(DB)/2_floorplan.odb REPORT_DIR=$(REPORTS) VSU_MODE=shift $(OPENROAD) flow/check_sdc.tcl && \
	    python3 flow/picture.py $(FLOW_HOME)/platforms/asap7 $(REPORTS)/2_floorplan.def $(REPORTS)/2_floorplan.png'

pdn: floorplan
	@$(STAGE) pdn $(DB)/3_pdn.odb $(DB)/2_floorplan.odb flow/pdn.tcl $(COMMON) \
	  -- env IN_ODB=$(DB)/2_floorplan.odb OUT_ODB=$(DB)/3_pdn.odb REPORT_DIR=$(REPORTS) \
	    $(OPENROAD) flow/pdn.tcl

# later stages: target, the stage before, script, input and output database,
# and the thread count where it is not the default
define later_stage
$(1): $(2)
	@test -f flow/$(3).tcl || { echo "flow/$(3).tcl is not written yet" >&2; exit 1; }
	@$$(STAGE) $(1) $$(DB)/$(5) $$(DB)/$(4) flow/$(3).tcl $$(COMMON) \
	  -- env IN_ODB=$$(DB)/$(4) OUT_ODB=$$(DB)/$(5) REPORT_DIR=$$(REPORTS) \
	    openroad -exit -no_init -threads $(or $(6),$$(THREADS)) flow/$(3).tcl
endef
$(eval $(call later_stage,scan_swap,pdn,scan_swap,3_pdn.odb,3_scan.odb))
$(eval $(call later_stage,place,scan_swap,place,3_scan.odb,4_1_gpl.odb))
$(eval $(call later_stage,scan_stitch,place,scan_stitch,4_1_gpl.odb,4_2_stitch.odb))
$(eval $(call later_stage,repair,scan_stitch,repair,4_2_stitch.odb,4_3_repair.odb))
$(eval $(call later_stage,detail_place,repair,detail_place,4_3_repair.odb,4_4_dpl.odb))
$(eval $(call later_stage,cts,detail_place,cts,4_4_dpl.odb,5_1_cts.odb))
# Pin access, the longest step of the global-route stage, runs on every thread.
$(eval $(call later_stage,global_route,cts,global_route,5_1_cts.odb,5_2_grt.odb,12))

# Detailed routing is most of the run time, so it gets more threads than the
# other stages, again fixed so that it repeats. Its memory grows with the
# thread count. With V1 keep-outs around every cell's cuts (253,505) 12
# threads reached 49 GB on a 47 GB machine and 8 threads 44 to 46 GB; without
# keep-outs 12 threads had peaked at 43 GB. The keep-outs now stand only at
# the clock gates (about 10,000), and each is an object of its own in every
# running worker, so the route runs on 12 threads again.
ROUTE_THREADS := 12
detail_route: global_route
	@$(STAGE) detail_route $(DB)/5_3_route.odb $(DB)/5_2_grt.odb flow/detail_route.tcl flow/v1_keepouts.tcl $(COMMON) \
	  -- env IN_ODB=$(DB)/5_2_grt.odb OUT_ODB=$(DB)/5_3_route.odb REPORT_DIR=$(REPORTS) \
	    openroad -exit -no_init -threads $(ROUTE_THREADS) flow/detail_route.tcl

FINAL := $(FLOW)/final
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Hold is repaired again on the routed layout, in func and then in shift mode,
# and the changes of both are routed once.
route_hold: detail_route
	@$(STAGE) route_hold $(DB)/5_4_hold.odb $(DB)/5_3_route.odb $(DB)/5_3_route.spef \
	  flow/route_hold.tcl flow/route_hold_mode.tcl flow/route_again.tcl flow/v1_keepouts.tcl $(COMMON) \
	  -- env IN_ODB=$(DB)/5_3_route.odb OUT_ODB=$(DB)/5_4_hold.odb REPORT_DIR=$(REPORTS) \
	    openroad -exit -no_init -threads $(ROUTE_THREADS) flow/route_hold.tcl

# Wire ends that the repair table names get a new extension, to clear markers
# that the router's own count missed (flow/route_repair.table says which and
# why); no cell moves and no other wire changes.
route_repair: route_hold
	@$(STAGE) route_repair $(DB)/5_5_repair.odb $(DB)/5_4_hold.odb flow/route_repair.tcl flow/route_repair.table \
	  -- env IN_ODB=$(DB)/5_4_hold.odb OUT_ODB=$(DB)/5_5_repair.odb REPORT_DIR=$(REPORTS) REPAIR_TABLE=flow/route_repair.table \
	    $(OPENROAD) flow/route_repair.tcl

finish: route_repair
	@mkdir -p $(FINAL)
	@$(STAGE) finish $(FINAL)/floro_vsu.odb $(DB)/5_5_repair.odb flow/finish.tcl $(COMMON) \
	  -- env IN_ODB=$(DB)/5_5_repair.odb OUT_ODB=$(FINAL)/floro_vsu.odb REPORT_DIR=$(REPORTS) \
	    $(OPENROAD) flow/finish.tcl

# The stream follows the flow's own merge. The technology file's LEF paths count
# from the DEF's folder, so it is written there, and the fakeram cells have no
# layout of their own.
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef
STREAM_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# stream of the DEF in folder $(1)
define stream
python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --output $(1)/floro_vsu.lyt --lef-files $(STREAM_LEFS) --reference-dir $(1) && \
GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=floro_vsu -rd in_def=$(1)/floro_vsu.def \
  -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(1)/floro_vsu.gds \
  -rd tech_file=$(1)/floro_vsu.lyt -r $(FLOW_HOME)/util/def2stream.py
endef

gds: finish
	@$(STAGE) gds $(FINAL)/floro_vsu.gds $(FINAL)/floro_vsu.def \
	  -- sh -c '$(call stream,$(FINAL))'

# The routed picture is rendered at the script's size and scaled down to 800
# pixels. The floorplan picture colours the cells by unit and draws the clock
# trunk.
final: gds
	@$(STAGE) picture $(REPORTS)/floro_vsu_routed.png $(FINAL)/floro_vsu.def flow/picture.py \
	  -- sh -c 'python3 flow/picture.py $(PLATFORM_DIR) $(FINAL)/floro_vsu.def $(REPORTS)/floro_vsu_routed.png && \
	    convert $(REPORTS)/floro_vsu_routed.png -resize 800x $(REPORTS)/floro_vsu_routed.png'
	@$(STAGE) floorplan_picture $(REPORTS)/floro_vsu_floorplan.png $(FINAL)/floro_vsu.odb \
	  flow/floorplan_picture.tcl flow/floorplan_picture.py \
	  -- sh -c 'IN_ODB=$(FINAL)/floro_vsu.odb OUT_DUMP=$(REPORTS)/floro_vsu_floorplan.txt $(OPENROAD) flow/floorplan_picture.tcl && \
	    python3 flow/floorplan_picture.py $(REPORTS)/floro_vsu_floorplan.txt $(REPORTS)/floro_vsu_floorplan.png'

# hand-off views of the database in folder $(1), written to $(2) at a clock of $(3) ps
# Each Liberty model comes from a session of its own corner.
define views
@mkdir -p $(2)
@$(STAGE) views_$(3) $(2)/floro_vsu_ff.lib $(1)/floro_vsu.odb $(1)/floro_vsu.spef $(1)/floro_vsu.v $(1)/floro_vsu.gds \
  flow/views.tcl flow/views_corner.tcl $(COMMON) \
  -- sh -c 'export IN_ODB=$(1)/floro_vsu.odb IN_SPEF=$(1)/floro_vsu.spef IN_VERILOG=$(1)/floro_vsu.v \
      IN_GDS=$(1)/floro_vsu.gds VIEWS_DIR=$(2) VSU_CLK_PERIOD_PS=$(3) && \
    VSU_MODE=func $(OPENROAD) flow/views.tcl && \
    VSU_MODE=shift $(OPENROAD) flow/views.tcl && \
    VIEW_CORNER=ss $(OPENROAD) flow/views_corner.tcl && \
    VIEW_CORNER=tt $(OPENROAD) flow/views_corner.tcl && \
    VIEW_CORNER=ff $(OPENROAD) flow/views_corner.tcl'
endef

.PHONY: views eco eco-views eco-disturbance eco-round1-equiv
views: final
	$(call views,$(FINAL),$(FLOW)/views,980)

# ECO revision
# The rounds start from the base revision's final database and change only the
# data path, so that the frozen RTL and stages still rebuild the base.
ECO := build/eco/final
ECO_R1 := build/eco/round1
ECO_R2 := build/eco/round2
# Sign-off read the same setup slack as the flow's own extraction on the first
# routed layout (+14.7 ps at 980 ps), so a small margin serves.
ECO_SETUP_MARGIN_PS := 5
# extracted timing of round $(2)'s database in folder $(1), in both modes, into its report
define eco_report
for mode in func shift; do \
  env IN_ODB=$(1)/floro_vsu.odb IN_SPEF=$(1)/floro_vsu.spef ECO_ROUND=$(2) ECO_REPORT=$(3) VSU_MODE=$$mode \
    $(OPENROAD) eco/report.tcl || exit 1; \
done
endef

# Round 1 swaps Vt flavours and moves nothing, so it needs no routing.
# Round 2 resizes cells on the paths left failing and routes the block again.
# When round 1 leaves no endpoint failing, round 2 changes nothing and round
# 1's layout is the revision's. The routing needs the machine's memory to
# itself, so the rounds up to it are a target of their own, which may run
# beside other work.
.PHONY: eco-size
eco-size: final
	@mkdir -p $(ECO_R1) $(ECO_R2) $(ECO)
	@$(STAGE) eco_round1 $(ECO_R1)/floro_vsu.odb $(FINAL)/floro_vsu.odb $(FINAL)/floro_vsu.spef \
	  eco/round.tcl eco/paths.tcl eco/report.tcl $(COMMON) \
	  -- sh -c 'env IN_ODB=$(FINAL)/floro_vsu.odb IN_SPEF=$(FINAL)/floro_vsu.spef OUT_ODB=$(ECO_R1)/floro_vsu.odb \
	    ECO_ROUND=1 ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) $(OPENROAD) eco/round.tcl && \
	    $(call eco_report,$(ECO_R1),1,$(ECO_R1)/round1.rpt)'
	@$(STAGE) eco_round1_gds $(ECO_R1)/floro_vsu.gds $(ECO_R1)/floro_vsu.def \
	  -- sh -c '$(call stream,$(ECO_R1))'
	@$(STAGE) eco_round2_size $(ECO_R2)/sized.odb $(ECO_R1)/floro_vsu.odb $(ECO_R1)/floro_vsu.spef \
	  eco/size.tcl eco/paths.tcl $(COMMON) \
	  -- env IN_ODB=$(ECO_R1)/floro_vsu.odb IN_SPEF=$(ECO_R1)/floro_vsu.spef OUT_ODB=$(ECO_R2)/sized.odb \
	    ECO_ROUND=2 ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) $(OPENROAD) eco/size.tcl

eco: eco-size
	@$(STAGE) eco_round2_route $(ECO)/floro_vsu.odb $(ECO_R2)/sized.odb eco/route.tcl eco/report.tcl \
	  flow/route_again.tcl flow/v1_keepouts.tcl $(COMMON) \
	  -- sh -c 'if [ -f $(ECO_R2)/unchanged ]; then \
	      for f in odb def v spef gds; do cp $(ECO_R1)/floro_vsu.$$f $(ECO)/floro_vsu.$$f || exit 1; done; \
	    else \
	      env IN_ODB=$(ECO_R2)/sized.odb OUT_ODB=$(ECO)/floro_vsu.odb ECO_ROUND=2 ECO_REPORT=$(ECO_R2)/round2.rpt \
	        openroad -exit -no_init -threads $(ROUTE_THREADS) eco/route.tcl || exit 1; \
	    fi && \
	    $(call eco_report,$(ECO),2,$(ECO_R2)/round2.rpt)'
	@$(STAGE) eco_gds $(ECO)/floro_vsu.gds $(ECO)/floro_vsu.def \
	  -- sh -c '$(call stream,$(ECO))'

# Each round's netlist is proved equal to the synthesized one by the sign-off
# command's own check; the last round's is part of the whole ECO run.
eco-round1-equiv: eco-size
	env -u VSU_CLK_PERIOD_PS signoff run signoff/floro_vsu_eco.toml -j $(THREADS) -D eco_dir=$(ECO_R1) \
	  --only equiv --out build/signoff/eco_round1_equiv

eco-views: eco
	$(call views,$(ECO),build/eco/views,940)

eco-disturbance: eco
	ECO_START_ODB=$(FINAL)/floro_vsu.odb ECO_FINAL_ODB=$(ECO)/floro_vsu.odb ECO_REPORT=build/eco/disturbance.rpt \
	  openroad -exit -no_init -threads 1 scripts/eco_disturbance.tcl

# Both revisions are measured, since the ECO's Vt swaps change the clock pins'
# loads.
clock-report: finish eco
	$(OPENROAD) scripts/clock_report.tcl
	CLOCK_ODB=$(ECO)/floro_vsu.odb CLOCK_SPEF=$(ECO)/floro_vsu.spef CLOCK_REPORT=build/eco/clock_report.txt \
	  $(OPENROAD) scripts/clock_report.tcl

# CI runs the flow through global placement.
ci-place: place

EARLY_DB ?= $(DB)/4_4_dpl.odb
early:
	env -u VSU_CLK_PERIOD_PS signoff run signoff/floro_vsu.toml -j $(THREADS) --early $(EARLY_DB)

# checks of the placed design
floorplan-check: detail_place
	IN_ODB=$(DB)/4_4_dpl.odb $(OPENROAD) scripts/check_floorplan.tcl

# Both modes' constraints on the scan-stitched, placed netlist. The floorplan
# stage checks them only before scan, where no register sits behind a scan
# enable.
constraints-check: detail_place
	@mkdir -p $(REPORTS)/placed
	for mode in func shift; do \
	  IN_ODB=$(DB)/4_4_dpl.odb REPORT_DIR=$(REPORTS)/placed VSU_MODE=$$mode $(OPENROAD) flow/check_sdc.tcl || exit 1; \
	done

SCAN_ODB ?= $(DB)/4_4_dpl.odb
scan-sim: detail_place
	scripts/scan_shift_sim --odb $(SCAN_ODB)

# supply feed points for the IR check, written into the sign-off configuration
bump-sources: pdn
	IN_ODB=$(DB)/3_pdn.odb openroad -exit -no_init -threads 1 scripts/bump_sources.tcl

four-state:
	scripts/four_state_sim/run

# the corner arbiter's tag invariants, asserted inside the RTL, where the
# sign-off testbench may not reach
tag-check:
	scripts/tag_check/run

CHECK_ODB ?= $(DB)/4_4_dpl.odb
vt-mix:
	IN_ODB=$(CHECK_ODB) openroad -exit -no_init -threads 1 scripts/vt_mix.tcl

utilization:
	IN_ODB=$(CHECK_ODB) openroad -exit -no_init -threads 1 scripts/utilization.tcl

# The whole sign-off runs of both revisions side by side, then the project's
# own checks. Every step runs, and the target fails if any of them failed.
signoff: final eco
	status=0; \
	env -u VSU_CLK_PERIOD_PS signoff run signoff/floro_vsu.toml -j $(THREADS) --record > build/signoff_base.log 2>&1 & base=$$!; \
	env -u VSU_CLK_PERIOD_PS signoff run signoff/floro_vsu_eco.toml -j $(THREADS) --record > build/signoff_eco.log 2>&1 & eco=$$!; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	tail -n 3 build/signoff_base.log build/signoff_eco.log; \
	$(MAKE) --no-print-directory clock-report four-state tag-check floorplan-check constraints-check || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(FINAL)/floro_vsu.odb || status=1; \
	$(MAKE) --no-print-directory vt-mix utilization CHECK_ODB=$(FINAL)/floro_vsu.odb || status=1; \
	$(MAKE) --no-print-directory vt-mix utilization CHECK_ODB=$(ECO)/floro_vsu.odb || status=1; \
	$(MAKE) --no-print-directory eco-disturbance eco-round1-equiv views eco-views || status=1; \
	exit $$status

# testbench, coverage and mutants on the RTL
function:
	env -u VSU_CLK_PERIOD_PS signoff run signoff/floro_vsu.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/function

# The function checks need no layout, so they run beside the flow.
ci:
	@mkdir -p build
	@$(MAKE) --no-print-directory function tag-check > build/function.log 2>&1 & \
	  function_job=$$!; \
	  $(MAKE) --no-print-directory detail_place floorplan-check constraints-check early; flow_status=$$?; \
	  wait $$function_job; function_status=$$?; \
	  cat build/function.log; \
	  echo "flow and placed checks: exit $$flow_status, function checks: exit $$function_status"; \
	  test $$flow_status -eq 0 -a $$function_status -eq 0

clean:
	rm -rf $(FLOW)
