# Clock tree, routing and final views

.PHONY: cts groute route eco final

cts: $(DESIGN_BUILD)/4_cts.odb $(DESIGN_BUILD)/reports/4_cts_timing_func.txt $(DESIGN_BUILD)/reports/4_cts_timing_shift.txt \
  $(DESIGN_BUILD)/reports/4_cts_clock_func_slow.txt $(DESIGN_BUILD)/reports/4_cts_clock_shift_slow.txt \
  $(DESIGN_BUILD)/reports/4_cts_clock_paths_func_slow.txt $(DESIGN_BUILD)/reports/4_cts_clock_paths_shift_slow.txt
groute: $(DESIGN_BUILD)/5_1_grt.odb $(DESIGN_BUILD)/reports/5_1_congestion.png
route: $(DESIGN_BUILD)/5_2_route.odb
eco: $(DESIGN_BUILD)/5_3_eco.odb
final: $(DESIGN_BUILD)/final.odb $(DESIGN_BUILD)/final.v $(DESIGN_BUILD)/final.gds $(DESIGN_BUILD)/final.png $(DESIGN_BUILD)/final_spares.png \
  $(foreach corner,slow typical fast,$(DESIGN_BUILD)/6_final_$(corner).spef) \
  $(foreach mode,func shift,$(foreach corner,slow typical fast,$(DESIGN_BUILD)/reports/6_final_timing_$(mode)_$(corner).txt)) \
  $(foreach mode,func shift,$(foreach corner,slow typical fast,$(DESIGN_BUILD)/reports/6_final_clock_$(mode)_$(corner).txt)) \
  $(foreach mode,func shift,$(DESIGN_BUILD)/reports/6_final_clock_paths_$(mode)_slow.txt)

# Layout stages
$(eval $(call stage,4_1_cts,clock_tree,$(DESIGN_BUILD)/3_place.odb))
4_1_cts_inputs += flow/clock_measure.tcl
$(eval $(call stage,4_cts,cts_repair,$(DESIGN_BUILD)/4_1_cts.odb))
$(eval $(call stage,5_1_grt,global_route,$(DESIGN_BUILD)/4_cts.odb))
$(eval $(call stage,5_2_route,detail_route,$(DESIGN_BUILD)/5_1_grt.odb))

# Repair rounds on the routed database, each with fresh parasitics
5_3_eco_inputs := flow/eco_rounds.sh flow/clock_trim.tcl flow/clock_measure.tcl flow/eco.tcl flow/extract.tcl $(FLOW_COMMON) $(DESIGN_BUILD)/5_2_route.odb \
  $(foreach corner,slow fast,$(DESIGN_BUILD)/5_2_route_$(corner).spef)
$(SUMS)/5_3_eco.sum: $(DESIGN_BUILD)/5_2_route.odb $(foreach corner,slow fast,$(DESIGN_BUILD)/5_2_route_$(corner).spef) $(VIEWS)
$(DESIGN_BUILD)/5_3_eco.odb: $(SUMS)/5_3_eco.sum
	@mkdir -p $(LOGS)
	THREADS=$(THREADS) $(STAGE_ENV) flow/eco_rounds.sh 2>&1 | tee $(LOGS)/5_3_eco.log
$(eval $(call stage,6_final,final,$(DESIGN_BUILD)/5_3_eco.odb))

# Parasitics of the routed database for the repair on it
route_extract_inputs := flow/extract.tcl $(FLOW_COMMON) $(DESIGN_BUILD)/5_2_route.odb
$(SUMS)/route_extract.sum: $(DESIGN_BUILD)/5_2_route.odb
$(DESIGN_BUILD)/5_2_route_%.spef: $(SUMS)/route_extract.sum
	@mkdir -p $(LOGS)
	EXTRACT_STAGE=5_2_route RC_CORNER=$* $(STAGE_ENV) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/extract_route_$*.log

# The final stage also writes the copy, the DEF and the netlist
$(DESIGN_BUILD)/final.odb $(DESIGN_BUILD)/6_final.def $(DESIGN_BUILD)/final.v: $(DESIGN_BUILD)/6_final.odb
	@test -f $@

# Parasitics of each corner
extract_inputs := flow/extract.tcl $(FLOW_COMMON) $(DESIGN_BUILD)/6_final.odb
$(SUMS)/extract.sum: $(DESIGN_BUILD)/6_final.odb
$(DESIGN_BUILD)/6_final_%.spef: $(SUMS)/extract.sum
	@mkdir -p $(LOGS)
	RC_CORNER=$* $(STAGE_ENV) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/extract_$*.log

# GDS, with the kit's cell layouts and the SRAM's
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KIT_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
gds_inputs := flow/stream_gds.py $(PLATFORM_DIR)/sky130hd.lyt $(VIEWS_DIR)/$(SRAM).lef $(DESIGN_BUILD)/6_final.def
$(SUMS)/gds.sum: $(DESIGN_BUILD)/6_final.def
$(DESIGN_BUILD)/final.gds: $(SUMS)/gds.sum
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) flow/stream_gds.py $(PLATFORM_DIR)/sky130hd.lyt $(DESIGN_BUILD)/pcal.lyt \
	  $(DESIGN_BUILD)/6_final.def $(@:.gds=.tmp.gds) pcal \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(VIEWS_DIR)/$(SRAM).lef \
	  --gds $(KIT_GDS) $(SRAM_GDS) 2>&1 | tee $(LOGS)/gds.log
	mv $(@:.gds=.tmp.gds) $@

$(DESIGN_BUILD)/final.png: $(DESIGN_BUILD)/final.gds flow/final_image.py
	klayout -zz -r flow/final_image.py -rd gds=$< -rd png=$@ -rd properties=$(PLATFORM_DIR)/sky130hd.lyp

# The same picture with the spare groups marked
$(DESIGN_BUILD)/final_spares.png: $(DESIGN_BUILD)/final.gds $(DESIGN_BUILD)/final.odb scripts/layout_marks.py flow/marked_image.py
	@mkdir -p $(DESIGN_BUILD)/reports
	$(OPENROAD:-exit=) -python scripts/layout_marks.py $(DESIGN_BUILD)/final.odb $(DESIGN_BUILD)/reports/spare_marks.txt spares
	klayout -zz -r flow/marked_image.py -rd gds=$< -rd marks=$(DESIGN_BUILD)/reports/spare_marks.txt -rd png=$@ \
	  -rd properties=$(PLATFORM_DIR)/sky130hd.lyp

# Timing after the tree and on the final layout, one session for each sign-off mode
cts_report_inputs := flow/report_timing.tcl $(FLOW_COMMON) $(DESIGN_BUILD)/4_cts.odb
$(SUMS)/cts_report.sum: $(DESIGN_BUILD)/4_cts.odb
$(DESIGN_BUILD)/reports/4_cts_timing_%.txt: $(SUMS)/cts_report.sum
	@mkdir -p $(@D) $(LOGS)
	SIGNOFF_MODE=$* TIMING_STAGE=4_cts TIMING_PARASITICS=placement $(STAGE_ENV) $(OPENROAD) flow/report_timing.tcl \
	  2>&1 | tee $(LOGS)/4_cts_timing_$*.log

# The final layout is timed one corner a session, as sign-off does, since each corner's port
# budgets count from the register nearest that corner's mean arrival
final_report_inputs := flow/report_timing.tcl $(FLOW_COMMON) $(DESIGN_BUILD)/6_final.odb \
  $(foreach corner,slow typical fast,$(DESIGN_BUILD)/6_final_$(corner).spef)
$(SUMS)/final_report.sum: $(DESIGN_BUILD)/6_final.odb $(foreach corner,slow typical fast,$(DESIGN_BUILD)/6_final_$(corner).spef)
define final_report
$(DESIGN_BUILD)/reports/6_final_timing_$(1)_$(2).txt: $(SUMS)/final_report.sum
	@mkdir -p $$(@D) $(LOGS)
	FLOW_CORNERS=$(2) SIGNOFF_MODE=$(1) TIMING_STAGE=6_final TIMING_PARASITICS=6_final $(STAGE_ENV) $(OPENROAD) \
	  flow/report_timing.tcl 2>&1 | tee $(LOGS)/6_final_timing_$(1)_$(2).log
endef
$(foreach mode,func shift,$(foreach corner,slow typical fast,$(eval $(call final_report,$(mode),$(corner)))))

# Clock tree figures: latency and skew at ss, and the clock pin slew at every corner
cts_clock_inputs := flow/report_clock.tcl flow/clock_measure.tcl $(FLOW_COMMON) $(DESIGN_BUILD)/4_cts.odb
$(SUMS)/cts_clock.sum: $(DESIGN_BUILD)/4_cts.odb
$(DESIGN_BUILD)/reports/4_cts_clock_%_slow.txt: $(SUMS)/cts_clock.sum
	@mkdir -p $(@D) $(LOGS)
	SIGNOFF_MODE=$* CLOCK_CORNER=slow CLOCK_STAGE=4_cts CLOCK_PARASITICS=placement $(STAGE_ENV) \
	  $(OPENROAD) flow/report_clock.tcl 2>&1 | tee $(LOGS)/4_cts_clock_$*.log

final_clock_inputs := flow/report_clock.tcl flow/clock_measure.tcl $(FLOW_COMMON) $(DESIGN_BUILD)/6_final.odb \
  $(foreach corner,slow typical fast,$(DESIGN_BUILD)/6_final_$(corner).spef)
$(SUMS)/final_clock.sum: $(DESIGN_BUILD)/6_final.odb $(foreach corner,slow typical fast,$(DESIGN_BUILD)/6_final_$(corner).spef)
define clock_report
$(DESIGN_BUILD)/reports/6_final_clock_$(1)_$(2).txt: $(SUMS)/final_clock.sum
	@mkdir -p $$(@D) $(LOGS)
	SIGNOFF_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_STAGE=6_final CLOCK_PARASITICS=$(DESIGN_BUILD)/6_final_$(2).spef \
	  $(STAGE_ENV) $(OPENROAD) flow/report_clock.tcl 2>&1 | tee $(LOGS)/6_final_clock_$(1)_$(2).log
endef
$(foreach mode,func shift,$(foreach corner,slow typical fast,$(eval $(call clock_report,$(mode),$(corner)))))

# Stage-by-stage clock paths of the earliest and latest sinks of each tree at ss
cts_paths_inputs := flow/clock_paths.tcl flow/clock_measure.tcl $(FLOW_COMMON) $(DESIGN_BUILD)/4_cts.odb
$(SUMS)/cts_paths.sum: $(DESIGN_BUILD)/4_cts.odb
$(DESIGN_BUILD)/reports/4_cts_clock_paths_%_slow.txt: $(SUMS)/cts_paths.sum
	@mkdir -p $(@D) $(LOGS)
	SIGNOFF_MODE=$* CLOCK_CORNER=slow CLOCK_STAGE=4_cts CLOCK_PARASITICS=placement $(STAGE_ENV) \
	  $(OPENROAD) flow/clock_paths.tcl 2>&1 | tee $(LOGS)/4_cts_clock_paths_$*.log

final_paths_inputs := flow/clock_paths.tcl flow/clock_measure.tcl $(FLOW_COMMON) $(DESIGN_BUILD)/6_final.odb \
  $(DESIGN_BUILD)/6_final_slow.spef
$(SUMS)/final_paths.sum: $(DESIGN_BUILD)/6_final.odb $(DESIGN_BUILD)/6_final_slow.spef
$(DESIGN_BUILD)/reports/6_final_clock_paths_%_slow.txt: $(SUMS)/final_paths.sum
	@mkdir -p $(@D) $(LOGS)
	SIGNOFF_MODE=$* CLOCK_CORNER=slow CLOCK_STAGE=6_final CLOCK_PARASITICS=$(DESIGN_BUILD)/6_final_slow.spef \
	  $(STAGE_ENV) $(OPENROAD) flow/clock_paths.tcl 2>&1 | tee $(LOGS)/6_final_clock_paths_$*.log

# Congestion map of the global routes
congestion_inputs := flow/route_segments.tcl flow/congestion_map.py $(DESIGN_BUILD)/5_1_grt.odb
$(SUMS)/congestion.sum: $(DESIGN_BUILD)/5_1_grt.odb
$(DESIGN_BUILD)/reports/5_1_congestion.png: $(SUMS)/congestion.sum
	@mkdir -p $(@D) $(LOGS)
	SEGMENTS_STAGE=5_1_grt $(STAGE_ENV) $(OPENROAD) flow/route_segments.tcl 2>&1 | tee $(LOGS)/congestion.log
	$(OPENROAD:-exit=) -python flow/congestion_map.py $(DESIGN_BUILD)/5_1_grt.odb $(DESIGN_BUILD)/5_1_grt.segments \
	  $@ $(DESIGN_BUILD)/reports/5_1_congestion.txt 2>&1 | grep -v "memory leak" | tee -a $(LOGS)/congestion.log
