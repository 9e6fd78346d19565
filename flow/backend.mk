# holyoke_rgm: clock tree, routing and the final layout, after placement.
# Each stage saves its databases in the flow's results folder and prints its figures from flow/report_stage.tcl.

.PHONY: cts route final routed-image

# CLOCK TREE
# macro leaves, the tree, then timing repair against the SDC read again
CTS_SCRIPTS = flow/cts.tcl flow/post_cts.tcl flow/report_stage.tcl

$(WORK_HOME)/cts.sha256: $(WORK_HOME)/place.sha256 FORCE
	$(call hash_of,$@,$(WORK_HOME)/place.sha256 $(CTS_SCRIPTS),cts)

$(ORFS_RESULTS)/4_cts.odb: $(WORK_HOME)/cts.sha256 $(PLACED_DEF)
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_LOGS)/4_* $(ORFS_REPORTS)/4_*
	/usr/bin/time -f 'cts: %e s' $(ORFS) do-cts
	REPORT_STAGE=cts $(call orfs_run,$(abspath flow/report_stage.tcl),4_9_report_cts)

cts: $(ORFS_RESULTS)/4_cts.odb

# ROUTE
# global route with repair and antenna diodes, detailed route, fill cells
ROUTE_SCRIPTS = flow/fastroute.tcl flow/make_tracks.tcl

$(WORK_HOME)/route.sha256: $(WORK_HOME)/cts.sha256 FORCE
	$(call hash_of,$@,$(WORK_HOME)/cts.sha256 $(ROUTE_SCRIPTS),route)

$(ORFS_RESULTS)/5_route.odb: $(WORK_HOME)/route.sha256 $(ORFS_RESULTS)/4_cts.odb
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_LOGS)/5_* $(ORFS_REPORTS)/5_* $(ORFS_RESULTS)/route.guide
	/usr/bin/time -f 'global route: %e s' $(ORFS) do-5_1_grt
	REPORT_STAGE=grt $(call orfs_run,$(abspath flow/report_stage.tcl),5_9_report_grt)
	/usr/bin/time -f 'detailed route: %e s' $(ORFS) do-5_2_route
	/usr/bin/time -f 'fill cells: %e s' $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	REPORT_STAGE=route $(call orfs_run,$(abspath flow/report_stage.tcl),5_9_report_route)

route: $(ORFS_RESULTS)/5_route.odb

# FINAL
# the final database, DEF (which sign-off reads), netlist and parasitics, then the GDS
$(ORFS_RESULTS)/6_final.gds: $(ORFS_RESULTS)/5_route.odb
	rm -f $(ORFS_RESULTS)/6_* $(ORFS_LOGS)/6_* $(ORFS_REPORTS)/6_*
	/usr/bin/time -f 'final: %e s' $(ORFS) do-finish
	/usr/bin/time -f 'gds: %e s' $(ORFS) do-gds

final: $(ORFS_RESULTS)/6_final.gds

# ROUTED LAYOUT PICTURE
OPENROAD = /usr/local/bin/openroad
IMAGE_LEFS = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

build/routed.png: $(ORFS_RESULTS)/6_final.gds flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(ORFS_RESULTS)/6_final.def IMAGE_PNG=$@ \
	  $(OPENROAD) -no_init -exit flow/layout_image.tcl

routed-image: build/routed.png
