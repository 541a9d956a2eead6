# stages after placement: clock tree, global and detailed routing, final views and GDS
PNR_THREADS ?= 4
ROUTE_ENV = $(FLOW_ENV) PNR_THREADS=$(PNR_THREADS)
KLAYOUT ?= klayout
KIT_ROOT = $(PDK_ROOT)/ihp-sg13g2
FLOW_LEFS = $(KIT_ROOT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_ROOT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
            $(KIT_ROOT)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
            $(KIT_ROOT)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
FLOW_GDS = $(KIT_ROOT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
           $(KIT_ROOT)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds \
           $(KIT_ROOT)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
GDS_LAYER_MAP ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
CLOCK_TREE_CHECK = $(PYTHON) scripts/clock_tree.py --run '$(PNR)' --build $(FLOW_BUILD) --sdc $(SDC)

.PHONY: cts grt route final gds clock-tree clock-tree-final

cts: $(FLOW_BUILD)/7_cts.odb
grt: $(FLOW_BUILD)/8_grt.odb
route: $(FLOW_BUILD)/9_route.odb
final: $(FLOW_BUILD)/10_final.odb
gds: $(FLOW_BUILD)/gangway_dcr.gds

$(FLOW_BUILD)/7_cts.odb: $(FLOW_BUILD)/6_dpl.odb $(SDC) flow/cts.tcl
	$(ROUTE_ENV) $(PNR) flow/cts.tcl > $(FLOW_BUILD)/7_cts.log 2>&1 || (tail -20 $(FLOW_BUILD)/7_cts.log; exit 1)

$(FLOW_BUILD)/8_grt.odb: $(FLOW_BUILD)/7_cts.odb flow/route.tcl
	$(ROUTE_ENV) ROUTE_STEP=grt $(PNR) flow/route.tcl > $(FLOW_BUILD)/8_grt.log 2>&1 || (tail -20 $(FLOW_BUILD)/8_grt.log; exit 1)

$(FLOW_BUILD)/9_route.odb: $(FLOW_BUILD)/8_grt.odb flow/route.tcl
	$(ROUTE_ENV) ROUTE_STEP=detail $(PNR) flow/route.tcl > $(FLOW_BUILD)/9_route.log 2>&1 || (tail -20 $(FLOW_BUILD)/9_route.log; exit 1)

$(FLOW_BUILD)/10_final.odb: $(FLOW_BUILD)/9_route.odb flow/finish.tcl
	$(ROUTE_ENV) $(PNR) flow/finish.tcl > $(FLOW_BUILD)/10_final.log 2>&1 || (tail -20 $(FLOW_BUILD)/10_final.log; exit 1)

$(FLOW_BUILD)/gangway_dcr.gds: $(FLOW_BUILD)/10_final.odb scripts/merge_gds.py
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$(FLOW_BUILD)/10_final.def -rd top=gangway_dcr \
	  -rd lefs="$(FLOW_LEFS)" -rd gds="$(FLOW_GDS)" -rd layer_map=$(GDS_LAYER_MAP) -rd out=$@ \
	  > $(FLOW_BUILD)/gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/gds.log; exit 1)

# insertion and skew at the slow corner, on placement estimates after the tree
clock-tree: $(FLOW_BUILD)/7_cts.odb
	$(CLOCK_TREE_CHECK) --stage 7_cts

# the same on the routed layout with slow-corner extraction
clock-tree-final: $(FLOW_BUILD)/10_final.odb
	$(CLOCK_TREE_CHECK) --stage 10_final --spef $(FLOW_BUILD)/10_final.slow.spef
