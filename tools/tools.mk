# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

# LIBRARIES
# Slow corner, with LVT first so that it sets the units and is the base Vt.
# SLVT serves late paths, and the RVT sequential library is read only for the
# clock gate that the RTL instantiates by name.
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_slow = $(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,AO_$(1)_SS_nldm_211120.lib.gz \
  INVBUF_$(1)_SS_nldm_220122.lib.gz OA_$(1)_SS_nldm_211120.lib.gz SEQ_$(1)_SS_nldm_220123.lib \
  SIMPLE_$(1)_SS_nldm_211120.lib.gz)
SYNTH_LIBS ?= $(call asap7_slow,LVT) $(call asap7_slow,SLVT) \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MACRO_LIBS ?= $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
# Layout may add cells of any Vt, so checks of its netlists read all three.
CHECK_LIBS ?= $(call asap7_slow,LVT) $(call asap7_slow,SLVT) $(call asap7_slow,RVT)

# SOURCES AND RESULTS
BUILD_DIR ?= build
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PARTITION_RTL ?= $(call design_files,designs/decoder_partition.json)
TOP_RTL ?= $(call design_files,designs/staircase_decoder.json)
PARTITION_PARAMS ?=
SYNTH_SDC_PARTITION ?= constraints/drivers.sdc constraints/decoder_partition.func.sdc
SYNTH_SDC_TOP ?= constraints/drivers.sdc constraints/staircase_decoder.func.sdc
SDC_DEPENDENCIES ?= $(wildcard constraints/*.sdc)

# SYNTHESIS
# The netlist is the same at any thread count; the count is pinned so that
# run times compare. With a run record, an SDC command that fails ends the
# run with a non-zero exit instead of a warning.
SYNTH_THREADS ?= 8
SLVT_MAX_PERCENT ?= 28

# $(call synthesize,TOP,RTL,SDC,EXTRA OPTIONS)
define synthesize
@mkdir -p $(@D)
@rm -f $@ $(@D)/$(1).run.json
@echo "synthesis: $(1) into $(@D)"
@$(GATESYN) --run-record $(@D)/$(1).run.json tools/synth.tcl -top $(1) -out $(@D) \
  -rtl '$(2)' -sdc '$(3)' -libs '$(SYNTH_LIBS)' -macro_libs '$(MACRO_LIBS)' \
  -threads $(SYNTH_THREADS) $(4) > $(@D)/$(1).log 2>&1 \
  || { tail -n 20 $(@D)/$(1).log; rm -f $@; echo "synthesis: $(1) failed (see $(@D)/$(1).log)"; exit 1; }
@grep -E '^(Warning|ERROR|Note: \[FLOW-04[0-6]\])' $(@D)/$(1).log || true
@$(PYTHON) flow/cell_report.py $@ --max-slvt $(SLVT_MAX_PERCENT) > $(@D)/$(1).cell_report.txt \
  || { cat $(@D)/$(1).cell_report.txt; rm -f $@; exit 1; }
@tail -n 9 $(@D)/$(1).cell_report.txt
endef

# Releases 1.1 and 1.2 have clock gates in place of enable multiplexers.
# Their hints, beside the stages, let the equivalence check read each gate
# as the enable that it replaced.
PARTITION_CLOCK_GATING ?= $(if $(filter 1.1 1.2 1.3 1.3.1,$(RELEASE)),1,0)
PARTITION_SYNTH_OPTIONS = $(if $(PARTITION_PARAMS),-params '$(PARTITION_PARAMS)') \
  $(if $(filter 1,$(PARTITION_CLOCK_GATING)),-clock_gating 1)

$(BUILD_DIR)/decoder_partition/synth/decoder_partition.v: $(call stamp,tools/synth.tcl flow/cell_report.py $(PARTITION_RTL) $(SDC_DEPENDENCIES))
	$(call synthesize,decoder_partition,$(PARTITION_RTL),$(SYNTH_SDC_PARTITION),$(strip $(PARTITION_SYNTH_OPTIONS)))

$(BUILD_DIR)/staircase_decoder/synth/staircase_decoder.v: $(call stamp,tools/synth.tcl flow/cell_report.py $(TOP_RTL) $(SDC_DEPENDENCIES))
	$(call synthesize,staircase_decoder,$(TOP_RTL),$(SYNTH_SDC_TOP),-blackbox decoder_partition)

# SYNTHESIS BY UNIT
# The release's script and settings, once with the units kept as blocks of
# their own and once optimised flat and then grouped into every module.
# Neither netlist goes to layout.
UNIT_BUILD_DIR ?= $(BUILD_DIR)/unit_area
UNIT_SYNTH_THREADS ?= 4
PARTITION_UNITS ?= row_store syndrome_engine syndrome_memory pass_control key_equation_solver \
  chien_forney correction_unit message_tx message_rx
TOP_UNITS ?= reset_sync ingest_distributor window_sequencer correction_crossbar output_collector \
  register_port register_file

# $(call synthesize_units,TOP,RTL,SDC,EXTRA OPTIONS)
define synthesize_units
@mkdir -p $(@D)
@rm -f $@ $(@D)/$(1).run.json
@echo "synthesis by unit: $(1) into $(@D)"
@$(GATESYN) --run-record $(@D)/$(1).run.json tools/synth_units.tcl -top $(1) -out $(@D) \
  -rtl '$(2)' -sdc '$(3)' -libs '$(SYNTH_LIBS)' -macro_libs '$(MACRO_LIBS)' \
  -threads $(UNIT_SYNTH_THREADS) $(4) > $(@D)/$(1).log 2>&1 \
  || { tail -n 20 $(@D)/$(1).log; rm -f $@; echo "synthesis: $(1) failed (see $(@D)/$(1).log)"; exit 1; }
@grep -E '^(Warning|ERROR|Note: \[FLOW-040\])' $(@D)/$(1).log || true
endef

UNIT_SYNTH_DEPENDENCIES = $(call stamp,tools/synth.tcl tools/synth_units.tcl $(SDC_DEPENDENCIES))
# The units are built with the partition's clock gates, as the release is.
PARTITION_UNIT_GATING = $(if $(filter 1,$(PARTITION_CLOCK_GATING)),-clock_gating 1)

$(UNIT_BUILD_DIR)/decoder_partition/kept/decoder_partition.v: $(UNIT_SYNTH_DEPENDENCIES) $(call stamp,$(PARTITION_RTL))
	$(call synthesize_units,decoder_partition,$(PARTITION_RTL),$(SYNTH_SDC_PARTITION),-keep '$(PARTITION_UNITS)' $(PARTITION_UNIT_GATING))

$(UNIT_BUILD_DIR)/decoder_partition/grouped/decoder_partition.v: $(UNIT_SYNTH_DEPENDENCIES) $(call stamp,$(PARTITION_RTL))
	$(call synthesize_units,decoder_partition,$(PARTITION_RTL),$(SYNTH_SDC_PARTITION),-across 1 $(PARTITION_UNIT_GATING))

$(UNIT_BUILD_DIR)/staircase_decoder/kept/staircase_decoder.v: $(UNIT_SYNTH_DEPENDENCIES) $(call stamp,$(TOP_RTL))
	$(call synthesize_units,staircase_decoder,$(TOP_RTL),$(SYNTH_SDC_TOP),-blackbox decoder_partition -keep '$(TOP_UNITS)')

$(UNIT_BUILD_DIR)/staircase_decoder/grouped/staircase_decoder.v: $(UNIT_SYNTH_DEPENDENCIES) $(call stamp,$(TOP_RTL))
	$(call synthesize_units,staircase_decoder,$(TOP_RTL),$(SYNTH_SDC_TOP),-blackbox decoder_partition -across 1)

.PHONY: synth-units
synth-units: $(foreach level,decoder_partition staircase_decoder,$(foreach kind,kept grouped,$(UNIT_BUILD_DIR)/$(level)/$(kind)/$(level).v))

# LATE CHANGE
# The partition's RTL with the ECO's patches applied, in a copy that the
# Makefile prepares, synthesized with the frozen design's script.
ECO_BUILD_DIR ?= $(BUILD_DIR)/eco
# The patches apply to release 1.0.1's partition under either release.
ECO_PARTITION_RTL = $(patsubst rtl/%,$(ECO_BUILD_DIR)/rtl/%,$(call design_files,designs/decoder_partition.json))

$(ECO_BUILD_DIR)/decoder_partition/synth/decoder_partition.v: $(ECO_BUILD_DIR)/rtl/patched $(call stamp,tools/synth.tcl flow/cell_report.py $(SDC_DEPENDENCIES))
	$(call synthesize,decoder_partition,$(ECO_PARTITION_RTL),$(SYNTH_SDC_PARTITION),$(if $(PARTITION_PARAMS),-params '$(PARTITION_PARAMS)'))

.PHONY: synth-eco
synth-eco: $(ECO_BUILD_DIR)/decoder_partition/synth/decoder_partition.v

# EQUIVALENCE
# The checker refuses inputs that lie in its working folder or behind a
# symbolic link (build/ is one), so it runs in the real folder with its
# inputs in in/. The scan outputs are taken off both designs, because
# stitching rewires them, and only exit 0 passes.
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 3600
# Scan ports of the design under check
EQ_SCAN_OUTPUTS ?= scan_out
EQ_SCAN_HELD ?= scan_en: 0
PARTITION_PLACED_NETLIST ?= $(BUILD_DIR)/decoder_partition/place.v
empty :=
comma := ,
eq_quote = $(subst $(empty) ,$(comma) ,$(strip $(foreach word,$(1),'$(word)')))

# $(call reference,TOP,RTL,EXTRA OPTIONS)
define reference
@mkdir -p $(@D)
@rm -f $@ $@.run.json
@echo "reference: $(1) into $@"
@$(GATESYN) --run-record $@.run.json ref --top $(1) $(addprefix --lib ,$(CHECK_LIBS) $(MACRO_LIBS)) \
  --ignore-assertions $(addprefix --remove-port ,$(EQ_SCAN_OUTPUTS)) $(3) -o $@ --findings $@.findings $(2) > $@.log 2>&1 \
  || { tail -n 20 $@.log; rm -f $@; echo "reference: $(1) failed (see $@.log)"; exit 1; }
endef

# $(call equivalence,TOP,NETLIST,REFERENCE,HINTS,CLOCKS,EXTRA JOB LINE,HELD INPUTS)
# Without HELD INPUTS only scan_en is held at 0 (EQ_SCAN_HELD).
define equivalence
@rm -rf $(@D) && mkdir -p $(@D)/in
@echo "equivalence: $(2) against $(3)"
@cp $(3) $(@D)/in/ref.v && cp $(3).boxes $(@D)/in/ref.v.boxes && cp -r $(4) $(@D)/in/hints
@$(if $(EQ_SCAN_OUTPUTS),$(PYTHON) flow/demote_ports.py $(2) $(@D)/in/net.v $(addprefix --port ,$(EQ_SCAN_OUTPUTS)),cp $(2) $(@D)/in/net.v)
@golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(3).findings && echo dont_care || echo free); \
sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(call eq_quote,$(CHECK_LIBS) $(MACRO_LIBS))|" \
  -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@CLOCKS@|$(call eq_quote,$(5))|" \
  -e "s|@BUDGET@|$(EQ_BUDGET_S)|" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@EXTRA@|$(6)|" \
  -e "s|@CONSTANTS@|$(or $(7),$(EQ_SCAN_HELD))|" \
  tools/eqcheck/job.yaml.in > $(@D)/job.yaml
@cd "$$(realpath $(@D))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  grep -E 'Verdict' eqcheck.out | sed 's/.*Verdict/Verdict/'; \
  if [ $$status -ne 0 ]; then tail -n 20 eqcheck.out; echo "equivalence: exit $$status, not a pass (see $(@D)/eqcheck.out)"; exit 1; fi
@touch $@
endef

$(BUILD_DIR)/decoder_partition/eq/decoder_partition.ref.v: $(call stamp,$(PARTITION_RTL))
	$(call reference,decoder_partition,$(PARTITION_RTL),$(addprefix -G ,$(PARTITION_PARAMS)))

$(BUILD_DIR)/staircase_decoder/eq/staircase_decoder.ref.v: $(call stamp,$(TOP_RTL))
	$(call reference,staircase_decoder,$(TOP_RTL),--blackbox decoder_partition)

# With clock gates the job takes each library gate as an enable. Layout
# joins the inferred gates' test enable to test_mode, which opens them for
# capture in test mode where the RTL's enables still hold, so the placed
# netlist is compared with test_mode held low, as in function.
ifeq ($(PARTITION_CLOCK_GATING),1)
PARTITION_EQ_HINTS = $(BUILD_DIR)/decoder_partition/synth/hints
PARTITION_EQ_EXTRA = clock_gates: as_enables
PARTITION_EQ_PLACED_HELD = scan_en: 0, test_mode: 0
else
PARTITION_EQ_HINTS = $(BUILD_DIR)/decoder_partition/synth/stages
PARTITION_EQ_EXTRA =
PARTITION_EQ_PLACED_HELD =
endif

$(BUILD_DIR)/decoder_partition/eq/synth/pass: $(BUILD_DIR)/decoder_partition/synth/decoder_partition.v $(BUILD_DIR)/decoder_partition/eq/decoder_partition.ref.v $(call stamp,tools/eqcheck/job.yaml.in)
	$(call equivalence,decoder_partition,$<,$(BUILD_DIR)/decoder_partition/eq/decoder_partition.ref.v,$(PARTITION_EQ_HINTS),clk,$(PARTITION_EQ_EXTRA))

$(BUILD_DIR)/decoder_partition/eq/placed/pass: $(PARTITION_PLACED_NETLIST) $(BUILD_DIR)/decoder_partition/eq/decoder_partition.ref.v $(call stamp,tools/eqcheck/job.yaml.in) \
  | $(BUILD_DIR)/decoder_partition/synth/decoder_partition.v
	$(call equivalence,decoder_partition,$<,$(BUILD_DIR)/decoder_partition/eq/decoder_partition.ref.v,$(PARTITION_EQ_HINTS),clk,$(PARTITION_EQ_EXTRA),$(PARTITION_EQ_PLACED_HELD))

# With two clocks the checker's pulse guard is off; the crossings are held
# to their schemes by sign-off instead.
$(BUILD_DIR)/staircase_decoder/eq/synth/pass: $(BUILD_DIR)/staircase_decoder/synth/staircase_decoder.v $(BUILD_DIR)/staircase_decoder/eq/staircase_decoder.ref.v $(call stamp,tools/eqcheck/job.yaml.in)
	$(call equivalence,staircase_decoder,$<,$(BUILD_DIR)/staircase_decoder/eq/staircase_decoder.ref.v,$(BUILD_DIR)/staircase_decoder/synth/stages,clk mgmt_clk,control_rule: off)

# Release 1.1's synthesized partition against release 1.0.1's RTL with the
# late change applied, which proves the table forms of release 1.1.
ifeq ($(RELEASE),1.1)
$(BUILD_DIR)/decoder_partition/eq_1.0.1/decoder_partition.ref.v: $(ECO_BUILD_DIR)/rtl/patched
	$(call reference,decoder_partition,$(ECO_PARTITION_RTL),$(addprefix -G ,$(PARTITION_PARAMS)))

$(BUILD_DIR)/decoder_partition/eq_1.0.1/synth/pass: $(BUILD_DIR)/decoder_partition/synth/decoder_partition.v $(BUILD_DIR)/decoder_partition/eq_1.0.1/decoder_partition.ref.v $(call stamp,tools/eqcheck/job.yaml.in)
	$(call equivalence,decoder_partition,$<,$(BUILD_DIR)/decoder_partition/eq_1.0.1/decoder_partition.ref.v,$(BUILD_DIR)/decoder_partition/synth/stages,clk)

.PHONY: equiv-against-1.0.1
equiv-against-1.0.1: $(BUILD_DIR)/decoder_partition/eq_1.0.1/synth/pass
endif

# SPARE MAP
# Maps a changed cone onto the spare masters alone, for the metal-only stage.
SPARE_MASTERS ?= NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L \
  AO22x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
ECO_MAPPER = $(GATESYN) tools/map_spares.tcl -libs '$(call asap7_slow,LVT)' -cells '$(SPARE_MASTERS)'

# RELEASE 1.2 AGAINST ITS RTL
# The change's reference netlist (release 1.1's synthesized netlist with the
# changed cones that synthesis of release 1.2 gives) and the routed, changed
# netlist are each proved against release 1.2's RTL. The reference reads the
# hints of release 1.1's synthesis. With those hints the routed netlist's
# check finds no relation between the registers (exit 2), and with the hints
# of release 1.2's own synthesis it proves.
ifeq ($(RELEASE),1.2)
START_SYNTH_HINTS = $(START_BUILD_DIR)/decoder_partition/synth/hints

$(BUILD_DIR)/decoder_partition/eq/reference/pass: $(BUILD_DIR)/decoder_partition/eco/reference.v $(BUILD_DIR)/decoder_partition/eq/decoder_partition.ref.v $(call stamp,tools/eqcheck/job.yaml.in)
	$(call equivalence,decoder_partition,$<,$(BUILD_DIR)/decoder_partition/eq/decoder_partition.ref.v,$(START_SYNTH_HINTS),clk,$(PARTITION_EQ_EXTRA))

$(BUILD_DIR)/decoder_partition/eq/final/pass: $(BUILD_DIR)/decoder_partition/final/decoder_partition.v $(BUILD_DIR)/decoder_partition/eq/decoder_partition.ref.v $(call stamp,tools/eqcheck/job.yaml.in) \
  | $(BUILD_DIR)/decoder_partition/synth/decoder_partition.v
	$(call equivalence,decoder_partition,$<,$(BUILD_DIR)/decoder_partition/eq/decoder_partition.ref.v,$(PARTITION_EQ_HINTS),clk,$(PARTITION_EQ_EXTRA),$(PARTITION_EQ_PLACED_HELD))

.PHONY: equiv-r12
equiv-r12: $(BUILD_DIR)/decoder_partition/eq/reference/pass $(BUILD_DIR)/decoder_partition/eq/final/pass
endif

# EQUIVALENCE BY UNIT AGAINST RELEASE 1.0.1
# Each unit that release 1.1 changes is synthesized alone, with the release's
# script and clock gates, and proven against the same unit of release 1.0.1
# with the late change (the patched copy). A unit alone has no scan ports.
# test_mode is held at 0 wherever the unit has it, because test mode opens
# the gates, and the gates differ between the releases by design.
ifeq ($(RELEASE),1.1)
UNIT_EQ_DIR ?= $(BUILD_DIR)/units_1.0.1
UNIT_EQ_SDC ?= constraints/units/partition_unit.sdc

# Units in the target
# Left out, each with a unit check that does not pass:
# - syndrome_engine: with the gates that synthesis puts in, the check finds
#   no relation between the registers and gives no answer (exit 2). It
#   passes only with the reset named, a narrower claim than the partition's
#   jobs make, or on a netlist without those gates.
# - correction_unit: its syndrome queue holds 4 entries in place of 8. Alone,
#   its inputs may push a fifth, so the two differ at own_delta. Only the
#   pipeline bounds the queue at three, and the bench asserts that bound.
# - syndrome_memory, row_store: their macro clocks now pass through clock
#   gates. The check compares a macro at its pins, clock pins included, and
#   takes a gate as an enable only in front of flip-flops, so a stopped macro
#   clock differs from clk. The syndrome memory also gains a test_mode port
#   that release 1.0.1's unit lacks. The bench and the port-exact comparison
#   with release 1.0.1 cover both units.
UNIT_EQ_UNITS ?= chien_forney

# Sources of each unit, taken in the order of the partition's file list
UNIT_EQ_FILES_chien_forney = gf256_pkg chien_forney
UNIT_EQ_FILES_syndrome_engine = gf256_pkg clock_gate syndrome_engine
UNIT_EQ_FILES_correction_unit = clock_gate correction_unit
UNIT_EQ_FILES_syndrome_memory = gf256_pkg clock_gate regfile_128x64 syndrome_memory
UNIT_EQ_FILES_row_store = clock_gate sram_256x64 row_store
UNIT_EQ_HELD_syndrome_engine = test_mode: 0
UNIT_EQ_HELD_correction_unit = test_mode: 0
UNIT_EQ_HELD_syndrome_memory = test_mode: 0
UNIT_EQ_HELD_row_store = test_mode: 0
unit_sources = $(filter $(addprefix %/,$(addsuffix .sv,$(UNIT_EQ_FILES_$(1)))),$(2))

# $(call unit_equivalence_rules,UNIT)
define unit_equivalence_rules
$(UNIT_EQ_DIR)/$(1)/synth/$(1).v: SYNTH_THREADS = $(UNIT_SYNTH_THREADS)
$(UNIT_EQ_DIR)/$(1)/synth/$(1).v: $(call stamp,tools/synth.tcl flow/cell_report.py $(UNIT_EQ_SDC) $(call unit_sources,$(1),$(PARTITION_RTL)))
	$$(call synthesize,$(1),$(call unit_sources,$(1),$(PARTITION_RTL)),$(UNIT_EQ_SDC),$(PARTITION_UNIT_GATING))

$(UNIT_EQ_DIR)/$(1)/ref/$(1).ref.v $(UNIT_EQ_DIR)/$(1)/eq/pass: EQ_SCAN_OUTPUTS =
$(UNIT_EQ_DIR)/$(1)/ref/$(1).ref.v $(UNIT_EQ_DIR)/$(1)/eq/pass: EQ_SCAN_HELD =
$(UNIT_EQ_DIR)/$(1)/ref/$(1).ref.v: $(ECO_BUILD_DIR)/rtl/patched
	$$(call reference,$(1),$(call unit_sources,$(1),$(ECO_PARTITION_RTL)))

$(UNIT_EQ_DIR)/$(1)/eq/pass: $(UNIT_EQ_DIR)/$(1)/synth/$(1).v $(UNIT_EQ_DIR)/$(1)/ref/$(1).ref.v $(call stamp,tools/eqcheck/job.yaml.in)
	$$(call equivalence,$(1),$$<,$(UNIT_EQ_DIR)/$(1)/ref/$(1).ref.v,$(UNIT_EQ_DIR)/$(1)/synth/hints,clk,$(PARTITION_EQ_EXTRA),$$(UNIT_EQ_HELD_$(1)))
	@$(PYTHON) -c 'import json, sys; print("equivalence: $(1), %.0f s" % json.load(open(sys.argv[1]))["resources"]["wall_s"])' $$(@D)/report.json
endef
$(foreach unit,$(UNIT_EQ_UNITS),$(eval $(call unit_equivalence_rules,$(unit))))

.PHONY: equiv-units-1.0.1
equiv-units-1.0.1: $(foreach unit,$(UNIT_EQ_UNITS),$(UNIT_EQ_DIR)/$(unit)/eq/pass)
endif

.PHONY: synth-partition synth-top equiv-partition equiv-partition-placed equiv-top
synth-partition: $(BUILD_DIR)/decoder_partition/synth/decoder_partition.v
synth-top: $(BUILD_DIR)/staircase_decoder/synth/staircase_decoder.v
equiv-partition: $(BUILD_DIR)/decoder_partition/eq/synth/pass
equiv-partition-placed: $(BUILD_DIR)/decoder_partition/eq/placed/pass
equiv-top: $(BUILD_DIR)/staircase_decoder/eq/synth/pass

# SIMULATION
# $(SIM) -f FILES.f --top TB +ARGS compiles and runs, and exits 1 on $error
# or a failed assertion. A gate netlist runs with the cell models below and
# no specify blocks; the clock gate and the SRAMs take the models in sim/.
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED)
GATE_SIM = $(SIM) -nospecify $(BUILD_DIR)/cell_models/asap7_slow.v
# Two-state runs from a random start state of the named module and below.
TWO_STATE_OPTIONS = --two-state=random:$(SIM_SEED) --two-state-module
VERILATE = $(POPPY) verilate

$(BUILD_DIR)/cell_models/asap7_slow.v:
	@mkdir -p $(@D)
	@$(GATESYN) models $(addprefix --lib ,$(CHECK_LIBS)) -o $@ > $@.log 2>&1 \
	  || { tail -n 20 $@.log; rm -f $@; exit 1; }

# PLACE AND ROUTE
# The layout scripts keep to OpenROAD's commands, which the router runs as
# they are. $(PNR) SCRIPT runs one script and exits; the stock flow takes
# the router by $(ORFS_TOOL_VARIABLES) on make's command line.
PNR_THREADS ?= 8
# Options of the router's own: the tree's skew and sink-slew bounds and
# hold repair of missed ends only.
export PNR_OPTIONS ?= tools/pnr_options.tcl
PNR = $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit
ORFS_TOOL_VARIABLES = OPENROAD_EXE=$(shell command -v $(LAYPNR))

# TOOL CHECK
.PHONY: check-tools
check-tools:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) $(PYTHON) verilator openroad signoff; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools: all found"
