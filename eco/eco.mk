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

.PHONY: eco-copy eco-synth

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
