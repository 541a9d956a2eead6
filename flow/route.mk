# stages after placement: clock tree, global and detailed routing, final views and GDS
PNR_THREADS ?= 8
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
ROUTE_ENV = $(FLOW_ENV) PNR_THREADS=$(PNR_THREADS) LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS))
KLAYOUT ?= klayout
KIT_ROOT = $(PDK_ROOT)/ihp-sg13g2
# the LEF files that the layout was made with, from the flow's platform
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
FLOW_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
            $(PLATFORM_LEF)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $(PLATFORM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
FLOW_GDS = $(KIT_ROOT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
           $(KIT_ROOT)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds \
           $(KIT_ROOT)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
GDS_LAYER_MAP ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
# the grade also holds each bank clock pin to its capture registers
CLOCK_TREE_OPTIONS ?=
CLOCK_TREE_CHECK = $(PYTHON) scripts/clock_tree.py --run '$(PNR)' --build $(FLOW_BUILD) --sdc $(SDC) $(CLOCK_TREE_OPTIONS)

.PHONY: feed-points cts grt route eco final gds final-image clock-tree clock-tree-final clock-tree-corners

cts: $(FLOW_BUILD)/7_cts.odb
grt: $(FLOW_BUILD)/8_grt.odb
route: $(FLOW_BUILD)/9_route.odb
eco: $(FLOW_BUILD)/9_eco.odb
final: $(FLOW_BUILD)/10_final.odb
gds: $(FLOW_BUILD)/gangway_dcr.gds
final-image: $(FLOW_BUILD)/final.png

$(FLOW_BUILD)/7_cts.odb: $(FLOW_BUILD)/6_dpl.odb $(FLOW_COMMON) $(LAYOUT_HOOKS) flow/cts.tcl
	$(ROUTE_ENV) $(PNR) flow/cts.tcl > $(FLOW_BUILD)/7_cts.log 2>&1 || (tail -20 $(FLOW_BUILD)/7_cts.log; exit 1)

$(FLOW_BUILD)/8_grt.odb: $(FLOW_BUILD)/7_cts.odb $(FLOW_COMMON) $(LAYOUT_HOOKS) flow/route.tcl
	$(ROUTE_ENV) ROUTE_STEP=grt $(PNR) flow/route.tcl > $(FLOW_BUILD)/8_grt.log 2>&1 || (tail -20 $(FLOW_BUILD)/8_grt.log; exit 1)
	$(ROUTE_ENV) ROUTE_STEP=hold $(PNR) flow/route.tcl > $(FLOW_BUILD)/8_grt_hold.log 2>&1 || (tail -20 $(FLOW_BUILD)/8_grt_hold.log; exit 1)

$(FLOW_BUILD)/9_route.odb: $(FLOW_BUILD)/8_grt.odb $(FLOW_COMMON) $(LAYOUT_HOOKS) flow/route.tcl
	$(ROUTE_ENV) ROUTE_STEP=detail $(PNR) flow/route.tcl > $(FLOW_BUILD)/9_route.log 2>&1 || (tail -20 $(FLOW_BUILD)/9_route.log; exit 1)

# ECO on the routed layout from its extracted parasitics at both corners
define run_eco
$(ROUTE_ENV) ECO_STEP=$(1) $(3) $(PNR) flow/eco.tcl > $(FLOW_BUILD)/$(2).log 2>&1 || (tail -20 $(FLOW_BUILD)/$(2).log; exit 1)
endef

# two rounds: timing and limits, then limits again on the new extraction
$(FLOW_BUILD)/9_eco.odb: $(FLOW_BUILD)/9_route.odb $(FLOW_COMMON) flow/eco.tcl
	$(call run_eco,extract,9_route_extract,ECO_STAGE=9_route)
	$(call run_eco,repair,9_eco_1,ECO_INPUT=9_route ECO_OUTPUT=9_eco_1)
	$(call run_eco,extract,9_eco_1_extract,ECO_STAGE=9_eco_1)
	$(call run_eco,design,9_eco,ECO_INPUT=9_eco_1 ECO_OUTPUT=9_eco)

# views and the slow corner in one session, the fast corner in another
$(FLOW_BUILD)/10_final.odb: $(FLOW_BUILD)/9_eco.odb $(FLOW_COMMON) $(LAYOUT_HOOKS) flow/finish.tcl
	$(ROUTE_ENV) FINISH_CORNER=slow $(PNR) flow/finish.tcl > $(FLOW_BUILD)/10_final.log 2>&1 || (tail -20 $(FLOW_BUILD)/10_final.log; exit 1)
	$(ROUTE_ENV) FINISH_CORNER=fast $(PNR) flow/finish.tcl > $(FLOW_BUILD)/10_final_fast.log 2>&1 || (tail -20 $(FLOW_BUILD)/10_final_fast.log; exit 1)
	head -4 $(FLOW_BUILD)/10_final.slow.rpt $(FLOW_BUILD)/10_final.fast.rpt

$(FLOW_BUILD)/gangway_dcr.gds: $(FLOW_BUILD)/10_final.odb scripts/merge_gds.py
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$(FLOW_BUILD)/10_final.def -rd top=gangway_dcr \
	  -rd lefs="$(FLOW_LEFS)" -rd gds="$(FLOW_GDS)" -rd layer_map=$(GDS_LAYER_MAP) -rd out=$@ \
	  > $(FLOW_BUILD)/gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/gds.log; exit 1)

# insertion and skew at the slow corner, on placement estimates after the tree
clock-tree: $(FLOW_BUILD)/7_cts.odb
	$(CLOCK_TREE_CHECK) --stage 7_cts

# the same on the routed layout with its extracted parasitics
clock-tree-final: $(FLOW_BUILD)/10_final.odb
	$(CLOCK_TREE_CHECK) --stage 10_final --spef $(FLOW_BUILD)/10_final.spef

# the same at every corner on the block's sign-off extraction, for the
# integration notes
clock-tree-corners: $(FLOW_BUILD)/10_final.odb
	$(CLOCK_TREE_CHECK) --stage 10_final --corner slow --spef $(SIGNOFF_BLOCK)/parasitics/slow_1p08V_125C.spef
	$(CLOCK_TREE_CHECK) --stage 10_final --corner typ --spef $(SIGNOFF_BLOCK)/parasitics/typ_1p20V_25C.spef
	$(CLOCK_TREE_CHECK) --stage 10_final --corner fast --spef $(SIGNOFF_BLOCK)/parasitics/fast_1p32V_m40C.spef

# picture of the routed layout
$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/10_final.odb flow/image.tcl
	$(FLOW_ENV) IMAGE_STAGE=10_final $(IMAGE_RUN) flow/image.tcl > $(FLOW_BUILD)/final_image.log 2>&1 || (tail -20 $(FLOW_BUILD)/final_image.log; exit 1)
	cp $(FLOW_BUILD)/10_final.png $@

# the grid's feed points for the drop analysis of sign-off
FEED_POINTS_FILE ?= signoff/gangway_dcr.power.toml
feed-points: $(FLOW_BUILD)/2_pdn.odb
	{ echo "# feed points where a chip's TopMetal2 straps cross the block's TopMetal1 pins"; \
	  echo "# generated by flow/pdn.tcl (make pdn writes $(FLOW_BUILD)/feed_points.toml; make feed-points copies it here)"; \
	  cat $(FLOW_BUILD)/feed_points.toml; } > $(FEED_POINTS_FILE)
