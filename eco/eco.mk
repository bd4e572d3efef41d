# lirone_pri release 1.1: integration count by ECO on release 1.0's final database

ECO       := $(ROOT)/build/eco
ECO_SRC   := $(ECO)/src
ECO_FLOW  := $(ECO)/flow
ECO_STAGE := $(ECO)/stages
ECO_FINAL := $(ECO)/final
ECO_LOGS  := $(ECO)/logs
ECO_HASH  := $(ECO)/hashes
ECO_RESULTS := $(ECO_FLOW)/results/asap7/lirone_pri/base
ECO_PATCHES := $(sort $(wildcard $(ROOT)/eco/*.patch))
ECO_COPIED  := $(RTL) $(sort $(wildcard $(ROOT)/tb/*.sv)) $(ROOT)/design.json $(ROOT)/flow/config.mk $(SDC) \
               $(SHIFT_SDC) $(sort $(wildcard $(ROOT)/tests/cases/golden/*)) $(ROOT)/doc/specification.rst \
               $(sort $(wildcard $(ROOT)/model/*.py))

.PHONY: eco-copy eco-synth eco-test eco-markers-test

eco-copy:  $(ECO_SRC)/.patched
eco-synth: $(ECO_RESULTS)/1_synth.v

# Patched copy of the RTL, bench and synthesis settings
$(ECO_HASH)/copy: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	$(call update_hash)

$(ECO_SRC)/.patched: $(ECO_HASH)/copy
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(ROOT) && cp --parents $(patsubst $(ROOT)/%,%,$(ECO_COPIED)) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && sha256sum rtl/*.sv flow/config.mk constraints/func.sdc > .synth_inputs
	cd $(ECO_SRC) && find . -type f ! -name '.*' | sort | xargs sha256sum > $@

$(ECO_SRC)/.synth_inputs: $(ECO_SRC)/.patched

# Lock, design, bench and mutants of the patched copy, for CI
eco-test: $(ECO_SRC)/.patched
	signoff run signoff/lirone_pri_eco.toml --only lock,design,bench,mutants -j 4 --out build/signoff/eco_function

# The route stage's reader and sorter of router markers, on good and broken reports
eco-markers-test:
	tclsh tests/eco_markers/run.tcl

# Reference netlist of the patched RTL, synthesized with release 1.0's settings
$(ECO_HASH)/synth: $(ECO_SRC)/.synth_inputs FORCE
	$(call update_hash,$(SYNTH_DONT_USE))

$(ECO_RESULTS)/1_synth.v: $(ECO_HASH)/synth
	@mkdir -p $(ECO_LOGS)
	@rm -f $@
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_SRC)/flow/config.mk \
	  WORK_HOME=$(ECO_FLOW) DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_SRC)/flow/config.mk \
	  WORK_HOME=$(ECO_FLOW) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth 2>&1 | tee $(ECO_LOGS)/synth.log
	cp $(ECO_RESULTS)/1_2_yosys.v $@

# The ECO's stages run in a root of their own, whose build/flow folders are the ECO's, so
# that release 1.0's finish, hand-off and check scripts serve it unchanged. The links within
# build/ are relative, so that a copy of the project writes only inside the copy. The scripts
# are read from the checkout, since build/ may be a link to a folder elsewhere. Every make file
# that the Makefile includes is linked, release 1.2's too, or the sub-make there can't start.
ECO_ROOT := $(ECO)/root
ECO_START := $(FINAL)/$(DESIGN).odb

.PHONY: eco-root eco-place eco-route eco-finish eco-views eco-handoff eco-handoff-commit eco-checks eco-scan \
        eco-xprop eco-signoff eco-image

eco-root: $(ECO_ROOT)/.links
eco-place: $(ECO_STAGE)/e3_place.odb
eco-route: $(ECO_STAGE)/e6_route.odb
eco-finish: $(ECO_FINAL)/$(DESIGN).odb
eco-views: $(ECO_FINAL)/$(DESIGN)_slow.lib

$(ECO_ROOT)/.links: $(ROOT)/eco/eco.mk
	mkdir -p $(ECO_ROOT)/build/flow $(ECO_STAGE) $(ECO_FINAL) $(ECO_LOGS) $(ECO)/reports $(ECO)/handoff $(ECO)/handoff_work
	cd $(ECO_ROOT) && for dir in flow constraints scripts tests eco spares Makefile; do ln -sfn $(ROOT)/$$dir $$dir; done
	cd $(ECO_ROOT) && ln -sfn ../src/rtl rtl && ln -sfn ../src/tb tb
	cd $(ECO_ROOT)/build && ln -sfn ../../handoff handoff
	cd $(ECO_ROOT)/build/flow && ln -sfn ../../../stages stages && ln -sfn ../../../final final && \
	  ln -sfn ../../../reports reports && ln -sfn ../../../logs logs && ln -sfn ../../../flow/results results && \
	  ln -sfn ../../../handoff_work handoff
	cd $(ECO_STAGE) && ln -sfn ../../flow/stages/3_2_slices.odb 3_2_slices.odb && ln -sfn e3_place.odb 3_3_place.odb
	touch $@

# Run one ECO stage from the project root
define run_eco
@mkdir -p $(ECO_STAGE) $(ECO_LOGS)
@rm -f $@
@echo "== eco $(1)"
cd $(ROOT) && $(2) openroad -no_init -exit eco/$(1).tcl 2>&1 | tee $(ECO_LOGS)/$(1)$(3).log
@test -f $@
endef

# Cones of the new registers from the reference netlist, and the rectification of the changed ones
$(ECO_HASH)/cones: $(ECO_RESULTS)/1_synth.v $(ECO_START) $(ROOT)/eco/cones.tcl $(ROOT)/eco/rectify.tcl $(COMMON) FORCE
	$(call update_hash)

$(ECO_STAGE)/e1_cones.tcl: $(ECO_HASH)/cones $(ECO_ROOT)/.links
	$(call run_eco,cones)

# Cells added to release 1.0's final database, dead gates swept
$(ECO_HASH)/patch: $(ECO_STAGE)/e1_cones.tcl $(ECO_START) $(ROOT)/eco/patch.tcl $(COMMON) FORCE
	$(call update_hash)

$(ECO_STAGE)/e2_patch.odb: $(ECO_HASH)/patch
	$(call run_eco,patch)

# New cells placed among the locked ones and joined to a scan chain
$(ECO_HASH)/place: $(ECO_STAGE)/e2_patch.odb $(ROOT)/eco/place.tcl $(ROOT)/eco/changed_nets.tcl $(COMMON) $(SDC) FORCE
	$(call update_hash)

$(ECO_STAGE)/e3_place.odb: $(ECO_HASH)/place
	$(call run_eco,place)

$(ECO_STAGE)/e3_place_nets.txt: $(ECO_STAGE)/e3_place.odb

# Only the changed nets routed, every other net held
$(ECO_HASH)/route: $(ECO_STAGE)/e3_place.odb $(ECO_STAGE)/e3_place_nets.txt $(ROOT)/eco/route.tcl $(ROOT)/eco/markers.tcl \
                   $(ROOT)/eco/splice_def.py $(ROOT)/eco/free_nets.txt $(COMMON) FORCE
	$(call update_hash)

$(ECO_STAGE)/e4_route.odb: $(ECO_HASH)/route
	$(call run_eco,route,ECO_ROUTE_START=$(ECO_START) ECO_ROUTE_IN=$(ECO_STAGE)/e3_place.odb \
	  ECO_ROUTE_NETS=$(ECO_STAGE)/e3_place_nets.txt ECO_ROUTE_FREE=$(ROOT)/eco/free_nets.txt \
	  ECO_ROUTE_OUT=$@ ECO_ROUTE_WORK=$(ECO)/route_1,_1)

# Timing repair on the extracted design: hold buffers and Vt swaps
$(ECO_HASH)/repair: $(ECO_STAGE)/e4_route.odb $(ROOT)/eco/repair.tcl $(ROOT)/eco/changed_nets.tcl \
                    $(ROOT)/flow/hold_buffers.tcl $(COMMON) \
                    $(SDC) $(SHIFT_SDC) FORCE
	$(call update_hash)

$(ECO_STAGE)/e5_repair.odb: $(ECO_HASH)/repair
	$(call run_eco,repair)

$(ECO_STAGE)/e5_repair_nets.txt: $(ECO_STAGE)/e5_repair.odb

# The repair's nets routed the same way
$(ECO_HASH)/reroute: $(ECO_STAGE)/e5_repair.odb $(ECO_STAGE)/e5_repair_nets.txt $(ROOT)/eco/route.tcl \
                     $(ROOT)/eco/markers.tcl $(ROOT)/eco/splice_def.py $(COMMON) FORCE
	$(call update_hash)

# A repair that changed no net leaves nothing to route
$(ECO_STAGE)/e6_route.odb: $(ECO_HASH)/reroute
	if [ -s $(ECO_STAGE)/e5_repair_nets.txt ]; then \
	  cd $(ROOT) && ECO_ROUTE_START=$(ECO_START) ECO_ROUTE_IN=$(ECO_STAGE)/e5_repair.odb ECO_ROUTE_NETS=$(ECO_STAGE)/e5_repair_nets.txt \
	  ECO_ROUTE_OUT=$@ ECO_ROUTE_WORK=$(ECO)/route_2 openroad -no_init -exit eco/route.tcl 2>&1 | tee $(ECO_LOGS)/route_2.log; \
	else \
	  echo "No net changed in the repair" | tee $(ECO_LOGS)/route_2.log && cp $(ECO_STAGE)/e5_repair.odb $@; \
	fi
	@test -f $@

# Every row filled again, under the name that release 1.0's finish script reads
$(ECO_HASH)/fill: $(ECO_STAGE)/e6_route.odb $(ROOT)/eco/fill.tcl $(COMMON) FORCE
	$(call update_hash)

$(ECO_STAGE)/6_1_eco.odb: $(ECO_HASH)/fill
	$(call run_eco,fill)

# Fill, final database, GDS, netlist, abstract and parasitics, by release 1.0's script in the ECO's root
$(ECO_HASH)/finish: $(ECO_STAGE)/6_1_eco.odb $(ROOT)/flow/finish.tcl $(REPORT) $(COMMON) $(SDC) FORCE
	$(call update_hash)

$(ECO_FINAL)/$(DESIGN).odb: $(ECO_HASH)/finish
	@rm -f $@
	cd $(ECO_ROOT) && openroad -no_init -exit flow/finish.tcl 2>&1 | tee $(ECO_LOGS)/finish.log
	@test -f $@

$(ECO_FINAL)/$(DESIGN).gds $(ECO_FINAL)/$(DESIGN).lef $(ECO_FINAL)/$(DESIGN).v \
$(ECO_FINAL)/$(DESIGN)_slow.spef $(ECO_FINAL)/$(DESIGN)_typical.spef $(ECO_FINAL)/$(DESIGN)_fast.spef: \
  $(ECO_FINAL)/$(DESIGN).odb

$(ECO_FINAL)/$(DESIGN)_slow.lib: $(ECO_FINAL)/$(DESIGN).odb
	cd $(ECO_ROOT) && for corner in slow typical fast; do \
	  LIBERTY_CORNER=$$corner openroad -no_init -exit flow/finish.tcl 2>&1 | tee $(ECO_LOGS)/views_$$corner.log || exit 1; \
	done
	@test -f $@

$(ECO_FINAL)/$(DESIGN)_typical.lib $(ECO_FINAL)/$(DESIGN)_fast.lib: $(ECO_FINAL)/$(DESIGN)_slow.lib

# Hand-off views and own checks of the ECO's database, by release 1.0's rules run in the
# ECO's root. The built views count as new, so that make there never turns to the flow.
ECO_VIEWS := $(addprefix $(ECO_ROOT)/build/flow/final/$(DESIGN),.odb .gds .lef .v _slow.spef _typical.spef \
               _fast.spef _slow.lib _typical.lib _fast.lib)
ECO_MAKE := $(MAKE) --no-print-directory -C $(ECO_ROOT) -f $(ECO_ROOT)/Makefile ROOT=$(ECO_ROOT) \
            $(addprefix -o ,$(ECO_VIEWS))

# The sub-make takes the final views as old, so it never rebuilds the views that it derives
# from them either: where the final views' content has changed, the hand-off folder is emptied
# first, and every view is written again from the ECO's final database.
eco-handoff: $(ECO_FINAL)/$(DESIGN)_slow.lib
	@mkdir -p $(ECO)/handoff $(ECO)/handoff_work
	cd $(ECO_FINAL) && sha256sum $(notdir $(ECO_VIEWS)) > $(ECO)/handoff_final.new
	if ! cmp -s $(ECO)/handoff_final.new $(ECO)/handoff_final.sums; then \
	  echo "eco-handoff: final views changed, writing every hand-off view again"; \
	  rm -rf $(ECO)/handoff/* $(ECO)/handoff_final.sums $(ECO)/handoff_work/*; \
	fi
	$(ECO_MAKE) handoff
	mv $(ECO)/handoff_final.new $(ECO)/handoff_final.sums

# Committed copies of release 1.1's small text views, apart from release 1.0's
eco-handoff-commit: eco-handoff
	mkdir -p handoff/release-1.1
	cd $(ECO)/handoff && cp $(notdir $(HANDOFF_TEXT)) $(ROOT)/handoff/release-1.1/

# Release 1.0's own checks, scan shift and four-state run on the ECO's database and RTL
eco-checks: $(ECO_FINAL)/$(DESIGN)_slow.lib
	cd $(ECO_ROOT) && openroad -no_init -exit scripts/check_slices.tcl 2>&1 | tee $(ECO_LOGS)/check_slices.log
	cd $(ECO_ROOT) && for mode in func shift; do for corner in slow fast; do \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner openroad -no_init -exit scripts/check_clocks.tcl || exit 1; \
	done; done 2>&1 | tee $(ECO_LOGS)/check_clocks.log
	cd $(ECO_ROOT) && openroad -no_init -exit scripts/check_vt.tcl 2>&1 | tee $(ECO_LOGS)/check_vt.log
	cd $(ECO_ROOT) && openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(ECO_LOGS)/check_floorplan.log
	cd $(ECO_ROOT) && tests/scan/run.sh 2>&1 | tee $(ECO_LOGS)/scan.log
	cd $(ECO_ROOT) && tests/xprop/run.sh 2>&1 | tee $(ECO_LOGS)/xprop.log

# Release 1.1's sign-off on the ECO's database
eco-signoff: eco-handoff eco-checks
	signoff run signoff/lirone_pri_eco.toml -j 4 $(SIGNOFF_FLAGS)

# Picture of the ECO's area for the README: release 1.0's cells, the new cells and the routed nets' wiring
eco-image: $(ECO_FINAL)/$(DESIGN).odb
	mkdir -p build/image
	cd $(ROOT) && ECO_IMAGE_START=$(ECO_START) ECO_IMAGE_FINAL=$(ECO_FINAL)/$(DESIGN).odb \
	  ECO_IMAGE_NETS="$(wildcard $(ECO)/route_1/eco_route_nets.txt $(ECO)/route_2/eco_route_nets.txt)" \
	  ECO_IMAGE_OUT=build/image/eco_shapes.txt openroad -no_init -exit scripts/eco_image.tcl
	klayout -zz -r scripts/eco_image.py -rd shapes=build/image/eco_shapes.txt -rd image=doc/eco_layout.png
