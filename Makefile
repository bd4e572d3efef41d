# lirone_pri

.DEFAULT_GOAL := help

include flow/Makefile
include flow/back.mk
include eco/eco.mk
include spares/spares.mk

CONFIG := signoff/lirone_pri.toml

.PHONY: help ci test model golden xprop scan early signoff handoff handoff-commit image release

help:
	@echo "make test      lock, design, bench, mutants and coverage on the RTL (the CI test command runs 'make ci')"
	@echo "make ci        everything that CI runs: model, bench, mutants, coverage, release 1.1's bench and mutants, the ECO route's marker test, four-state run, flow to placement, early sign-off, floorplan check"
	@echo "make place     synthesis, floorplan and placement"
	@echo "make finish    clock tree, routing, ECO and the final database, GDS, LEF and netlist"
	@echo "make handoff   the hand-off views in build/handoff: GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, slice script"
	@echo "make handoff-commit  make handoff, then copy its LEF, Liberty, SDC and pin order into handoff/ for committing"
	@echo "make signoff   the whole sign-off run and the own layout checks"
	@echo "make eco-signoff  release 1.1: the INTEG_COUNT ECO on release 1.0's final database, its views, checks and sign-off"
	@echo "make spare-signoff  release 1.2: spare cells placed on release 1.1's final database, its views, checks and sign-off"
	@echo "make release   all three releases: make signoff, eco-signoff and spare-signoff (run it with -j 3, each waits only for its start)"

# Reference model self-tests, and the golden vectors it generates must equal the committed ones
model:
	python3 -m unittest discover -s model -v
golden: model
	python3 model/make_golden.py
	git diff --exit-code -- tests/cases/golden

# Bench on the RTL, with the lock and design checks, the mutants and coverage
test:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/function

# Four-state run: no control output unknown after reset
xprop:
	tests/xprop/run.sh

# Scan shift through every chain of the final database
scan: $(FINAL)/$(DESIGN).odb
	tests/scan/run.sh $(FINAL)/$(DESIGN).odb

# Constraints and taps on the placed database
early: $(STAGES)/3_3_place.odb
	signoff run $(CONFIG) --early $(STAGES)/3_3_place.odb --out build/signoff/early

# The benches of both releases run side by side, each printing when it ends
ci: golden
	$(MAKE) --no-print-directory -j 2 --output-sync=target test eco-test
	$(MAKE) --no-print-directory eco-markers-test drc-windows-test xprop place early check-floorplan

handoff: $(HANDOFF)/SHA256SUMS

# Committed copies of the small text views, which sign-off holds equal to the built ones
handoff-commit: handoff
	mkdir -p handoff
	cp $(HANDOFF_TEXT) handoff/

# SIGNOFF_FLAGS=--record renews runs/signoff.csv
signoff: handoff checks check-floorplan scan xprop
	signoff run $(CONFIG) -j 4 $(SIGNOFF_FLAGS)

# Layout picture of the final database for the README, with the fillers left out
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
image: $(FINAL)/$(DESIGN).odb
	mkdir -p build/image
	echo 'read_db $(FINAL)/$(DESIGN).odb' > build/image/def.tcl
	echo 'remove_fillers' >> build/image/def.tcl
	echo 'write_def build/image/final.def' >> build/image/def.tcl
	openroad -no_init -exit build/image/def.tcl
	klayout -zz -r scripts/layout_image.py -rd layout=build/image/final.def -rd image=doc/layout.png \
	  -rd lefs="$(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeregfile_64x64.lef"

# Release 1.0, release 1.1 by ECO on its final database, and release 1.2 by spare cells on release 1.1's.
# Each release's sign-off needs only its own database, so with -j the next release's stages run
# beside the last one's sign-off.
release: signoff eco-signoff spare-signoff
