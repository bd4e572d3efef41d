# lirone_pri back end

FINAL  := $(BUILD)/final
DESIGN := lirone_pri
SHIFT_SDC := $(ROOT)/constraints/shift.sdc
REPORT := $(ROOT)/flow/report.tcl

# Utilization that timing repair may not exceed, also held by check_vt.tcl
export MAX_UTILIZATION ?= 70

.PHONY: cts route eco finish views checks check-slices check-clocks check-vt check-floorplan

cts:    $(STAGES)/4_1_cts.odb
route:  $(STAGES)/5_1_route.odb
eco:    $(STAGES)/6_1_eco.odb
finish: $(FINAL)/$(DESIGN).odb
views:  $(FINAL)/$(DESIGN)_slow.lib $(FINAL)/$(DESIGN)_typical.lib $(FINAL)/$(DESIGN)_fast.lib
checks: check-slices check-clocks check-vt

# Clock tree and timing repair
$(HASHES)/cts: $(STAGES)/3_3_place.odb $(ROOT)/flow/cts.tcl $(REPORT) $(COMMON) $(SDC) $(SHIFT_SDC) FORCE
	$(call update_hash,$(MAX_UTILIZATION))

$(STAGES)/4_1_cts.odb: $(HASHES)/cts
	$(call run_stage,cts)

# Global and detailed routing, with the parasitics for the ECO
$(HASHES)/route: $(STAGES)/4_1_cts.odb $(ROOT)/flow/route.tcl $(ROOT)/flow/hold_buffers.tcl $(REPORT) $(COMMON) $(SDC) $(SHIFT_SDC) FORCE
	$(call update_hash,$(MAX_UTILIZATION))

$(STAGES)/5_1_route.odb: $(HASHES)/route
	$(call run_stage,route)

$(STAGES)/5_1_route_slack.tcl: $(STAGES)/5_1_route.odb

# Last repairs on the routed database
$(HASHES)/eco: $(STAGES)/5_1_route.odb $(STAGES)/5_1_route_slack.tcl \
               $(ROOT)/flow/eco.tcl $(ROOT)/flow/hold_buffers.tcl $(REPORT) $(COMMON) $(SDC) $(SHIFT_SDC) FORCE
	$(call update_hash,$(MAX_UTILIZATION))

$(STAGES)/6_1_eco.odb: $(HASHES)/eco
	$(call run_stage,eco)

# Final database, GDS, netlist, LEF abstract and parasitics
$(HASHES)/finish: $(STAGES)/6_1_eco.odb $(ROOT)/flow/finish.tcl $(REPORT) $(COMMON) $(SDC) FORCE
	$(call update_hash)

$(FINAL)/$(DESIGN).odb: $(HASHES)/finish
	$(call run_stage,finish)

$(FINAL)/$(DESIGN).gds $(FINAL)/$(DESIGN).lef $(FINAL)/$(DESIGN).v \
$(FINAL)/$(DESIGN)_slow.spef $(FINAL)/$(DESIGN)_typical.spef $(FINAL)/$(DESIGN)_fast.spef: $(FINAL)/$(DESIGN).odb

# Liberty views, one corner a session and one session at a time
$(HASHES)/views: $(FINAL)/$(DESIGN).odb $(ROOT)/flow/finish.tcl $(REPORT) $(COMMON) $(SDC) FORCE
	$(call update_hash)

$(FINAL)/$(DESIGN)_slow.lib: $(HASHES)/views
	@mkdir -p $(LOGS)
	cd $(ROOT) && for corner in slow typical fast; do \
	  LIBERTY_CORNER=$$corner openroad -no_init -exit flow/finish.tcl 2>&1 | tee $(LOGS)/views_$$corner.log || exit 1; \
	done
	@test -f $@

$(FINAL)/$(DESIGN)_typical.lib $(FINAL)/$(DESIGN)_fast.lib: $(FINAL)/$(DESIGN)_slow.lib

# Own layout checks on the routed design
check-slices: $(FINAL)/$(DESIGN).odb
	cd $(ROOT) && openroad -no_init -exit scripts/check_slices.tcl 2>&1 | tee $(LOGS)/check_slices.log

check-clocks: $(FINAL)/$(DESIGN).odb
	cd $(ROOT) && for mode in func shift; do for corner in slow fast; do \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner openroad -no_init -exit scripts/check_clocks.tcl || exit 1; \
	done; done 2>&1 | tee $(LOGS)/check_clocks.log

check-vt: $(FINAL)/$(DESIGN).odb
	cd $(ROOT) && openroad -no_init -exit scripts/check_vt.tcl 2>&1 | tee $(LOGS)/check_vt.log

# Floorplan and scan targets on the placed design, for CI
check-floorplan: $(STAGES)/3_3_place.odb
	cd $(ROOT) && openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
