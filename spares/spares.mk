# lirone_pri release 1.2: spare cells by placement-only ECO on release 1.1's final database

SPARE       := $(ROOT)/build/spares
SPARE_STAGE := $(SPARE)/stages
SPARE_FINAL := $(SPARE)/final
SPARE_LOGS  := $(SPARE)/logs
SPARE_HASH  := $(SPARE)/hashes
SPARE_ROOT  := $(SPARE)/root
SPARE_START := $(ECO_FINAL)/$(DESIGN).odb

.PHONY: spare-root spare-place spare-route spare-finish spare-views spare-handoff spare-handoff-commit \
        spare-checks spare-signoff

spare-root: $(SPARE_ROOT)/.links
spare-place: $(SPARE_STAGE)/s3_tie.odb
spare-route: $(SPARE_STAGE)/s4_route.odb
spare-finish: $(SPARE_FINAL)/$(DESIGN).odb
spare-views: $(SPARE_FINAL)/$(DESIGN)_slow.lib

# A root of release 1.2's own, as release 1.1's, on release 1.1's patched RTL and bench
$(SPARE_ROOT)/.links: $(ROOT)/spares/spares.mk $(ECO_SRC)/.patched
	mkdir -p $(SPARE_ROOT)/build/flow $(SPARE_STAGE) $(SPARE_FINAL) $(SPARE_LOGS) $(SPARE)/reports $(SPARE)/handoff \
	  $(SPARE)/handoff_work
	cd $(SPARE_ROOT) && for dir in flow constraints scripts tests eco spares signoff Makefile; do ln -sfn $(ROOT)/$$dir $$dir; done
	cd $(SPARE_ROOT) && ln -sfn ../../eco/src/rtl rtl && ln -sfn ../../eco/src/tb tb
	cd $(SPARE_ROOT)/build && ln -sfn ../../handoff handoff
	cd $(SPARE_ROOT)/build/flow && ln -sfn ../../../stages stages && ln -sfn ../../../final final && \
	  ln -sfn ../../../reports reports && ln -sfn ../../../logs logs && \
	  ln -sfn ../../../../eco/flow/results results && ln -sfn ../../../handoff_work handoff
	cd $(SPARE_STAGE) && ln -sfn ../../flow/stages/3_2_slices.odb 3_2_slices.odb && ln -sfn s3_tie.odb 3_3_place.odb
	touch $@

# Run one spare stage from the project root
define run_spare
@mkdir -p $(SPARE_STAGE) $(SPARE_LOGS)
@rm -f $@
@echo "== spares $(1)"
cd $(ROOT) && $(2) openroad -no_init -exit spares/$(1).tcl 2>&1 | tee $(SPARE_LOGS)/$(1)$(3).log
@test -f $@
endef

# Nets of release 1.1's thinnest endpoints, one corner a session
$(SPARE_HASH)/critical: $(SPARE_START) $(ECO_FINAL)/$(DESIGN)_slow.spef $(ECO_FINAL)/$(DESIGN)_fast.spef \
                        $(ROOT)/spares/critical.tcl $(COMMON) $(SDC) $(SHIFT_SDC) FORCE
	$(call update_hash)

$(SPARE)/reports/critical_slow.txt: $(SPARE_HASH)/critical
	@mkdir -p $(SPARE_LOGS)
	cd $(ROOT) && SPARE_CORNER=slow openroad -no_init -exit spares/critical.tcl 2>&1 | tee $(SPARE_LOGS)/critical_slow.log
	cd $(ROOT) && SPARE_CORNER=fast openroad -no_init -exit spares/critical.tcl 2>&1 | tee $(SPARE_LOGS)/critical_fast.log
	@test -f $@ && test -f $(SPARE)/reports/critical_fast.txt

# Fill taken out of release 1.1's final database
$(SPARE_HASH)/unfill: $(SPARE_START) $(ROOT)/spares/unfill.tcl $(COMMON) FORCE
	$(call update_hash)

$(SPARE_STAGE)/s1_unfill.odb: $(SPARE_HASH)/unfill
	$(call run_spare,unfill)

# The groups placed in free sites, every release 1.1 cell locked
$(SPARE_HASH)/place: $(SPARE_STAGE)/s1_unfill.odb $(SPARE)/reports/critical_slow.txt $(ROOT)/spares/place.tcl \
                     $(COMMON) FORCE
	$(call update_hash)

$(SPARE_STAGE)/s2_place.odb: $(SPARE_HASH)/place
	$(call run_spare,place)

# Every input tied to its group's tie cell
$(SPARE_HASH)/tie: $(SPARE_STAGE)/s2_place.odb $(ROOT)/spares/tie.tcl $(COMMON) FORCE
	$(call update_hash)

$(SPARE_STAGE)/s3_tie.odb: $(SPARE_HASH)/tie
	$(call run_spare,tie)

$(SPARE_STAGE)/s3_tie_nets.txt: $(SPARE_STAGE)/s3_tie.odb

# Only the tie nets routed, every other net held, by release 1.1's routing stage
$(SPARE_HASH)/route: $(SPARE_STAGE)/s3_tie.odb $(SPARE_STAGE)/s3_tie_nets.txt $(ROOT)/eco/route.tcl \
                     $(ROOT)/eco/markers.tcl $(ROOT)/eco/splice_def.py $(COMMON) FORCE
	$(call update_hash)

$(SPARE_STAGE)/s4_route.odb: $(SPARE_HASH)/route
	@mkdir -p $(SPARE_LOGS)
	@rm -f $@
	cd $(ROOT) && ECO_ROUTE_START=$(SPARE_START) ECO_ROUTE_IN=$(SPARE_STAGE)/s3_tie.odb \
	  ECO_ROUTE_NETS=$(SPARE_STAGE)/s3_tie_nets.txt ECO_ROUTE_OUT=$@ ECO_ROUTE_WORK=$(SPARE)/route \
	  openroad -no_init -exit eco/route.tcl 2>&1 | tee $(SPARE_LOGS)/route.log
	@test -f $@

# Every row filled again, under the name that release 1.0's finish script reads
$(SPARE_HASH)/fill: $(SPARE_STAGE)/s4_route.odb $(ROOT)/spares/fill.tcl $(COMMON) FORCE
	$(call update_hash)

$(SPARE_STAGE)/6_1_eco.odb: $(SPARE_HASH)/fill
	$(call run_spare,fill)

# Final database, GDS, netlist, abstract and parasitics, by release 1.0's script in the spares' root
$(SPARE_HASH)/finish: $(SPARE_STAGE)/6_1_eco.odb $(ROOT)/flow/finish.tcl $(REPORT) $(COMMON) $(SDC) FORCE
	$(call update_hash)

$(SPARE_FINAL)/$(DESIGN).odb: $(SPARE_HASH)/finish | $(SPARE_ROOT)/.links
	@rm -f $@
	cd $(SPARE_ROOT) && openroad -no_init -exit flow/finish.tcl 2>&1 | tee $(SPARE_LOGS)/finish.log
	@test -f $@

$(SPARE_FINAL)/$(DESIGN).gds $(SPARE_FINAL)/$(DESIGN).lef $(SPARE_FINAL)/$(DESIGN).v \
$(SPARE_FINAL)/$(DESIGN)_slow.spef $(SPARE_FINAL)/$(DESIGN)_typical.spef $(SPARE_FINAL)/$(DESIGN)_fast.spef: \
  $(SPARE_FINAL)/$(DESIGN).odb

$(SPARE_FINAL)/$(DESIGN)_slow.lib: $(SPARE_FINAL)/$(DESIGN).odb
	cd $(SPARE_ROOT) && for corner in slow typical fast; do \
	  LIBERTY_CORNER=$$corner openroad -no_init -exit flow/finish.tcl 2>&1 | tee $(SPARE_LOGS)/views_$$corner.log || exit 1; \
	done
	@test -f $@

$(SPARE_FINAL)/$(DESIGN)_typical.lib $(SPARE_FINAL)/$(DESIGN)_fast.lib: $(SPARE_FINAL)/$(DESIGN)_slow.lib

# Hand-off views by release 1.0's rules in the spares' root, as release 1.1's, with the spare list
SPARE_VIEWS := $(addprefix $(SPARE_ROOT)/build/flow/final/$(DESIGN),.odb .gds .lef .v _slow.spef _typical.spef \
                 _fast.spef _slow.lib _typical.lib _fast.lib)
SPARE_MAKE := $(MAKE) --no-print-directory -C $(SPARE_ROOT) -f $(SPARE_ROOT)/Makefile ROOT=$(SPARE_ROOT) \
              $(addprefix -o ,$(SPARE_VIEWS))

spare-handoff: $(SPARE_FINAL)/$(DESIGN)_slow.lib
	@mkdir -p $(SPARE)/handoff $(SPARE)/handoff_work
	cd $(SPARE_FINAL) && sha256sum $(notdir $(SPARE_VIEWS)) > $(SPARE)/handoff_final.new
	if ! cmp -s $(SPARE)/handoff_final.new $(SPARE)/handoff_final.sums; then \
	  echo "spare-handoff: final views changed, writing every hand-off view again"; \
	  rm -rf $(SPARE)/handoff/* $(SPARE)/handoff_final.sums $(SPARE)/handoff_work/*; \
	fi
	$(SPARE_MAKE) handoff
	cd $(SPARE_ROOT) && SPARE_LIST_OUT=build/handoff/$(DESIGN)_spares.txt openroad -no_init -exit scripts/spare_list.tcl \
	  2>&1 | tee $(SPARE_LOGS)/spare_list.log
	@test -f $(SPARE)/handoff/$(DESIGN)_spares.txt
	mv $(SPARE)/handoff_final.new $(SPARE)/handoff_final.sums

# Committed copies of release 1.2's small text views and spare list
spare-handoff-commit: spare-handoff
	mkdir -p handoff/release-1.2
	cd $(SPARE)/handoff && cp $(notdir $(HANDOFF_TEXT)) $(DESIGN)_spares.txt $(ROOT)/handoff/release-1.2/

# Release 1.0's own checks and the spare check on release 1.2's database, scan shift and four-state run
spare-checks: $(SPARE_FINAL)/$(DESIGN)_slow.lib
	cd $(SPARE_ROOT) && openroad -no_init -exit scripts/check_spares.tcl 2>&1 | tee $(SPARE_LOGS)/check_spares.log
	cd $(SPARE_ROOT) && openroad -no_init -exit scripts/check_slices.tcl 2>&1 | tee $(SPARE_LOGS)/check_slices.log
	cd $(SPARE_ROOT) && for mode in func shift; do for corner in slow fast; do \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner openroad -no_init -exit scripts/check_clocks.tcl || exit 1; \
	done; done 2>&1 | tee $(SPARE_LOGS)/check_clocks.log
	cd $(SPARE_ROOT) && openroad -no_init -exit scripts/check_vt.tcl 2>&1 | tee $(SPARE_LOGS)/check_vt.log
	cd $(SPARE_ROOT) && openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(SPARE_LOGS)/check_floorplan.log
	cd $(SPARE_ROOT) && tests/scan/run.sh 2>&1 | tee $(SPARE_LOGS)/scan.log
	cd $(SPARE_ROOT) && tests/xprop/run.sh 2>&1 | tee $(SPARE_LOGS)/xprop.log

# Release 1.2's sign-off on the spares' database
spare-signoff: spare-handoff spare-checks
	signoff run signoff/lirone_pri_spares.toml -j 4 $(SIGNOFF_FLAGS)

# DRC-only draws of other windows on release 1.2's GDS, each in its own folder, four at a time
SPARE_DRC_SEEDS ?= 1 2 3 4
.PHONY: spare-drc-draws spare-drc-windows drc-windows-test
spare-drc-draws: $(SPARE_FINAL)/$(DESIGN).gds
	printf '%s\n' $(SPARE_DRC_SEEDS) | xargs -P 4 -I {} sh -c \
	  'signoff run signoff/lirone_pri_spares.toml --only drc --seed {} -j 4 --out build/signoff/spares_drc_seed{} \
	     > build/signoff/spares_drc_seed{}.log 2>&1; tail -1 build/signoff/spares_drc_seed{}.log'

# Windows that the sign-off run and every DRC-only draw read, counted from their folders
spare-drc-windows:
	$${PYTHON_EXE:-python3} scripts/drc_windows.py --gds $(SPARE_FINAL)/$(DESIGN).gds --csv $(SPARE)/reports/drc_windows.csv \
	  build/signoff/lirone_pri_spares $(sort $(wildcard build/signoff/spares_drc_seed*/))

# The window count on small good and broken draws
drc-windows-test:
	tests/drc_windows/run.sh

# Picture of the spare groups for the README: release 1.1's cells, the spares and their tie wiring
.PHONY: spare-image
spare-image: $(SPARE_FINAL)/$(DESIGN).odb
	mkdir -p build/image
	cd $(ROOT) && ECO_IMAGE_START=$(SPARE_START) ECO_IMAGE_FINAL=$(SPARE_FINAL)/$(DESIGN).odb \
	  ECO_IMAGE_NETS="$(SPARE)/route/eco_route_nets.txt" ECO_IMAGE_OUT=build/image/spare_shapes.txt \
	  openroad -no_init -exit scripts/eco_image.tcl
	klayout -zz -r scripts/eco_image.py -rd shapes=build/image/spare_shapes.txt -rd image=doc/spare_layout.png
