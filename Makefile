SHELL := /bin/bash
.DEFAULT_GOAL := help

# RELEASES
# Release 1.3.1, release 1.3 with the own syndrome update and the frame
# arbiter of the syndrome memory mended, is the default and builds in
# build/r131 with release 1.3's constraints. Release 1.3,
# release 1.2's decoder at 0.8 ns laid out anew, builds in build/r13. Release 1.2, a
# metal-only change of release 1.1's routed partition, builds in build/r12
# and starts from release 1.1's layout, which builds in build/r11 (make
# RELEASE=1.2 or 1.1 TARGET). Release 1.0.1 keeps its configurations,
# sources and rules and builds in build/ itself: make RELEASE=1.0.1 TARGET.
RELEASE ?= 1.3.1
ifeq ($(RELEASE),1.0.1)
BUILD_DIR ?= build
CONFIG_SUFFIX :=
else ifeq ($(RELEASE),1.1)
BUILD_DIR ?= build/r11
CONFIG_SUFFIX := _r11
export FLOW_VARIANT := r11
else ifeq ($(RELEASE),1.2)
BUILD_DIR ?= build/r12
CONFIG_SUFFIX := _r12
export FLOW_VARIANT := r11
START_BUILD_DIR := build/r11
else ifeq ($(RELEASE),1.3)
BUILD_DIR ?= build/r13
CONFIG_SUFFIX := _r13
export FLOW_VARIANT := r13
# Release 1.3 runs at 0.8 ns, with constraints of its own.
CONSTRAINTS_DIR := constraints/r13
SYNTH_SDC_PARTITION := constraints/drivers.sdc $(CONSTRAINTS_DIR)/decoder_partition.func.sdc
SYNTH_SDC_TOP := constraints/drivers.sdc $(CONSTRAINTS_DIR)/staircase_decoder.func.sdc
SDC_DEPENDENCIES := constraints/drivers.sdc $(wildcard $(CONSTRAINTS_DIR)/*.sdc)
else ifeq ($(RELEASE),1.3.1)
BUILD_DIR ?= build/r131
CONFIG_SUFFIX := _r131
export FLOW_VARIANT := r131
CONSTRAINTS_DIR := constraints/r13
SYNTH_SDC_PARTITION := constraints/drivers.sdc $(CONSTRAINTS_DIR)/decoder_partition.func.sdc
SYNTH_SDC_TOP := constraints/drivers.sdc $(CONSTRAINTS_DIR)/staircase_decoder.func.sdc
SDC_DEPENDENCIES := constraints/drivers.sdc $(wildcard $(CONSTRAINTS_DIR)/*.sdc)
else
$(error RELEASE is 1.3.1, 1.3, 1.2, 1.1 or 1.0.1, not '$(RELEASE)')
endif
# The folder of the release's constraints, for the checks that read them.
export CONSTRAINTS_DIR ?= constraints
# The layout scripts and checks find their folder by it.
export BUILD_DIR
VARIANT_SETTINGS_PARTITION := $(if $(FLOW_VARIANT),flow/partition/settings_$(FLOW_VARIANT).tcl)
VARIANT_SETTINGS_TOP := $(if $(FLOW_VARIANT),flow/top/settings_$(FLOW_VARIANT).tcl)
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
export FLOW_HOME ?= /opt/orfs/flow

# CONTENT STAMPS
# Stages depend on checksums of their committed inputs, so a stage is redone
# when an input's content changes and never for its date alone.
STAMP_DIR = $(BUILD_DIR)/stamps
stamp = $(addprefix $(STAMP_DIR)/,$(addsuffix .sum,$(1)))

$(STAMP_DIR)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

.PHONY: FORCE
FORCE:

PARTITION := decoder_partition
TOP := staircase_decoder
# Each release signs off its own configurations, whose designs name the RTL.
PART_CONFIG := $(PARTITION)$(CONFIG_SUFFIX)
TOP_CONFIG := $(TOP)$(CONFIG_SUFFIX)
PARTITION_RTL = $(call design_files,designs/$(PART_CONFIG).json)
TOP_RTL = $(call design_files,designs/$(TOP_CONFIG).json)
# Sign-off runs the bench at the first clock's period of the design, and so
# does every bench run here: 1.0 ns up to release 1.2, 0.8 ns for release 1.3.
first_clock_ns = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1))
BENCH_PERIOD_NS = $(call first_clock_ns,designs/$(TOP_CONFIG).json)

include tools/tools.mk

PART_DIR := $(BUILD_DIR)/$(PARTITION)
TOP_DIR := $(BUILD_DIR)/$(TOP)

.PHONY: help
help:
	@echo "make check-model     model self checks and committed cases against the model"
	@echo "make units           unit benches of every RTL unit"
	@echo "make bench           sign-off lock, design and bench checks at both levels"
	@echo "make bench-omissions bench runs with skips and drops against the model, every output cycle"
	@echo "make compare-1.1     release 1.2's bench runs on its RTL and on release 1.1's, port by port"
	@echo "make compare-1.0.1   release 1.1's bench runs on its RTL and on release 1.0.1's, port by port"
	@echo "make compare-1.2     release 1.3's bench runs on its RTL and on release 1.2's, at 0.8 ns, ports and counters"
	@echo "make compare-1.3     release 1.3's bench runs on release 1.3.1's RTL and on release 1.3's, ports and counters"
	@echo "make delivery-report release 1.3.1's bench runs with the delivery check's counts"
	@echo "make place-partition synthesis, floorplan and placement of the partition"
	@echo "make place-top       the same for the top, on the partition's abstract"
	@echo "make mutants         mutants of the whole RTL against the bench"
	@echo "make scan-partition  scan shift through every chain (also scan-top)"
	@echo "make reset-check     four-state reset run of the top, RTL and netlist"
	@echo "make flat-timing     flat timing of both levels, both modes, SS and FF"
	@echo "make early           early sign-off of constraints and taps at both levels"
	@echo "make signoff         both levels to GDS, whole sign-off runs and own checks"
	@echo "make area-by-unit    cells, area and power of both levels by unit"
	@echo "make path-classes    the partition's worst paths by class at one stage (CLASS_STAGE)"
	@echo "make top-classes     the top's stream ports and spine by class, and its port registers' clock"
	@echo "make ci              all that CI runs"

# MODEL AND CASES
.PHONY: cases check-model
cases:
	$(PYTHON) model/make_cases.py

check-model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/make_cases.py --check

# UNIT BENCHES
# Release 1.1 also runs the benches of the units it changes on rtl/r11, and
# checks its table forms over all 256 values.
.PHONY: units
units:
	BUILD_DIR=$(BUILD_DIR)/units bash tests/units/run.sh
	BUILD_DIR=$(BUILD_DIR)/units_mem bash tests/units/run_mem.sh
	BUILD_DIR=$(BUILD_DIR)/units_ctl bash tests/units/run_ctl.sh
	bash tests/units/run_top.sh
ifneq ($(filter 1.1 1.2 1.3 1.3.1,$(RELEASE)),)
	BUILD_DIR=$(CURDIR)/$(BUILD_DIR)/units_r11 R11_DIR=$(CURDIR)/rtl/r11 UNITS=chien_forney bash tests/units/run.sh
	BUILD_DIR=$(CURDIR)/$(BUILD_DIR)/units_mem_r11 R11_DIR=$(CURDIR)/rtl/r11 bash tests/units/run_mem.sh mem_syndrome_memory mem_table_forms
endif
# Release 1.3.1 also runs benches of its own syndrome memory (frame arbiter)
# and correction unit (own update) on rtl/r131, with rtl/r11 for the files
# that it takes from release 1.1.
ifeq ($(RELEASE),1.3.1)
	BUILD_DIR=$(CURDIR)/$(BUILD_DIR)/units_mem_r131 R11_DIR=$(CURDIR)/rtl/r11 R131_DIR=$(CURDIR)/rtl/r131 \
	  bash tests/units/run_mem.sh mem_frame_arbiter
	BUILD_DIR=$(CURDIR)/$(BUILD_DIR)/units_ctl_r131 R11_DIR=$(CURDIR)/rtl/r11 R131_DIR=$(CURDIR)/rtl/r131 \
	  bash tests/units/run_ctl.sh own_update
endif

# SIGN-OFF CHECKS OF THE SOURCES
# Each run gets its own folder, since a run empties it first.
.PHONY: bench bench-partition bench-top
bench: bench-partition bench-top

bench-partition:
	$(SIGNOFF) run signoff/$(PART_CONFIG).toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD_DIR)/signoff/$(PART_CONFIG).bench

bench-top:
	$(SIGNOFF) run signoff/$(TOP_CONFIG).toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD_DIR)/signoff/$(TOP_CONFIG).bench

# FULL OUTPUT COMPARISON
# Every bench run again, with the omission monitor bound into the decoder.
# The model repeats the run's skipped codewords and dropped write-backs and
# must then match every output cycle. The overload run must have some.
OMISSION_DIR := $(BUILD_DIR)/omissions
OMISSION_TESTS := workload errors align overload reset_core reset_both reset_transfer
OMISSION_EXPECTED := overload
OMISSION_RUN_LIMIT_S ?= 300
# Release 1.1 carries the late change, so it runs the ECO's cases, and
# releases 1.2 and 1.3 run release 1.2's. The model takes the release's
# decoding radii.
OMISSION_CASES := $(if $(filter 1.1,$(RELEASE)),+cases=tests/cases/eco)$(if $(filter 1.2 1.3,$(RELEASE)),+cases=tests/cases/r12)$(if $(filter 1.3.1,$(RELEASE)),+cases=tests/cases/r131)

.PHONY: bench-omissions
bench-omissions:
	@rm -rf $(OMISSION_DIR) && mkdir -p $(OMISSION_DIR)
	@printf '%s\n' $(TOP_RTL) sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v \
	  tb/staircase_tb.sv tb/omission_monitor.sv > $(OMISSION_DIR)/files.f
	@period=$(BENCH_PERIOD_NS); [ -n "$$period" ] || { echo "bench-omissions: no clock period in designs/$(TOP_CONFIG).json"; exit 1; }; \
	status=0; for test in $(OMISSION_TESTS); do \
	  run=$(OMISSION_DIR)/$$test; expect=; \
	  case " $(OMISSION_EXPECTED) " in *" $$test "*) expect=--expect-omissions;; esac; \
	  timeout $(OMISSION_RUN_LIMIT_S) $(SIM) -f $(OMISSION_DIR)/files.f --top staircase_tb +test=$$test +period_ns=$$period $(OMISSION_CASES) \
	    +omission_log=$$run.omissions +stream_log=$$run.stream > $$run.log 2>&1; sim_status=$$?; \
	  if [ $$sim_status -eq 0 ] && grep -q '^BENCH PASS' $$run.log && ! grep -q '^BENCH FAIL' $$run.log; then \
	    echo "bench $$test: BENCH PASS at $$period ns"; \
	  else \
	    echo "bench $$test: exit $$sim_status, no BENCH PASS (see $$run.log)"; status=1; \
	  fi; \
	  $(PYTHON) model/compare_omissions.py --name $$test --release $(RELEASE) --stream $$run.stream --omissions $$run.omissions $$expect \
	    > $$run.compare 2>&1 || status=1; \
	  cat $$run.compare; \
	done; exit $$status

# MESSAGE DELIVERY
# Every bench run of release 1.3.1 again, under a wrapper that prints the
# delivery check's counts when the run ends: messages written, those that
# met no other message on their way, and the longest of those. The check
# itself fails a run on any such message over the budget.
DELIVERY_DIR := $(BUILD_DIR)/delivery
DELIVERY_RUNS = $(shell $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/$(TOP_CONFIG).json | tr ' ' '~')

.PHONY: delivery-report
delivery-report:
	@rm -rf $(DELIVERY_DIR) && mkdir -p $(DELIVERY_DIR)
	@grep -q message_delivery_pkg designs/$(TOP_CONFIG).json \
	  || { echo "delivery-report: designs/$(TOP_CONFIG).json has no delivery check"; exit 1; }
	@printf '%s\n' $(TOP_RTL) sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v \
	  tb/staircase_tb.sv tests/delivery/delivery_report.sv > $(DELIVERY_DIR)/files.f
	@period=$(BENCH_PERIOD_NS); status=0; runs=0; for run_args in $(DELIVERY_RUNS); do \
	  args=$$(echo $$run_args | tr '~' ' '); test=$$(echo "$$args" | sed -n 's/.*+test=\([^ ]*\).*/\1/p'); \
	  runs=$$((runs + 1)); log=$(DELIVERY_DIR)/$$test.log; \
	  timeout $(OMISSION_RUN_LIMIT_S) $(SIM) -f $(DELIVERY_DIR)/files.f --top delivery_report $$args +period_ns=$$period > $$log 2>&1; \
	  sim_status=$$?; line=$$(grep '^delivery: ' $$log); \
	  if [ $$sim_status -eq 0 ] && grep -q '^BENCH PASS' $$log && [ -n "$$line" ]; then echo "$$test: $${line#delivery: }"; \
	  else echo "$$test: FAIL, exit $$sim_status (see $$log)"; grep -m 3 -i 'error' $$log; status=1; fi; \
	done; \
	if [ $$runs -eq 0 ]; then echo "delivery-report: no bench run in designs/$(TOP_CONFIG).json"; status=1; fi; exit $$status

# PORT-EXACT COMPARISON WITH RELEASE 1.0.1
# Every bench run of the ECO and release 1.1 configurations, once on release
# 1.1's RTL and once on release 1.0.1's RTL with its late change. Each run
# writes the stream of the output ports and the omission log, cycle by
# cycle, and the two must be equal byte for byte. Release 1.1's RTL is named
# by its own design, whichever release is built.
COMPARE_DIR := $(BUILD_DIR)/compare_1.0.1
COMPARE_TESTS := workload errors align overload reset_core reset_both reset_transfer \
  four_in_pass_one,four_in_pass_two,three_in_final_pass four_in_final_pass rejected_then_crossing \
  five_seen_as_four rejected_last_read,rejected_burst,final_pass_cutoff

.PHONY: compare-1.0.1
compare-1.0.1: $(ECO_BUILD_DIR)/rtl/patched
	@rm -rf $(COMPARE_DIR) && mkdir -p $(COMPARE_DIR)/new $(COMPARE_DIR)/old
	@bench='sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v tb/staircase_tb.sv tb/omission_monitor.sv'; \
	printf '%s\n' $(call design_files,designs/$(TOP)_r11.json) $$bench > $(COMPARE_DIR)/new/files.f; \
	printf '%s\n' $(patsubst rtl/%,$(ECO_BUILD_DIR)/rtl/%,$(call design_files,designs/$(TOP).json)) $$bench > $(COMPARE_DIR)/old/files.f
	@status=0; for test in $(COMPARE_TESTS); do \
	  for side in new old; do \
	    run=$(COMPARE_DIR)/$$side/$$test; \
	    timeout $(OMISSION_RUN_LIMIT_S) $(SIM) -f $(COMPARE_DIR)/$$side/files.f --top staircase_tb +test=$$test +period_ns=1.0 \
	      +cases=tests/cases/eco +omission_log=$$run.omissions +stream_log=$$run.stream > $$run.log 2>&1 \
	      && grep -q '^BENCH PASS' $$run.log && ! grep -q '^BENCH FAIL' $$run.log \
	      || { echo "compare $$test: the $$side RTL's run failed (see $$run.log)"; status=1; }; \
	  done; \
	  new=$(COMPARE_DIR)/new/$$test; old=$(COMPARE_DIR)/old/$$test; \
	  if [ -s $$new.stream ] && cmp -s $$new.stream $$old.stream && cmp -s $$new.omissions $$old.omissions; then \
	    echo "compare $$test: equal, $$(wc -l < $$new.stream) stream lines, $$(wc -l < $$new.omissions) omission lines"; \
	  else \
	    echo "compare $$test: DIFFERENT or empty (cmp $$new.stream $$old.stream)"; status=1; \
	  fi; \
	done; exit $$status

# PORT-EXACT COMPARISON WITH RELEASE 1.1
# Every bench run of release 1.2's top configuration, with its own plusargs,
# once on release 1.2's RTL and once on release 1.1's. The two releases part
# only at a decode of pass 2 that locates four errors. The model counts these
# in the pass_two_rejections of each case that release 1.2's run loads. A run
# without any must give equal streams and omission logs, byte for byte. A run
# with some must differ, and release 1.1's run may fail its bench there,
# because the cases expect release 1.2's rule.
COMPARE_R11_DIR := $(BUILD_DIR)/compare_1.1
COMPARE_R11_CASES := tests/cases/r12
COMPARE_R11_RUNS = $(shell $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/$(TOP)_r12.json | tr ' ' '~')

.PHONY: compare-1.1
compare-1.1:
	@rm -rf $(COMPARE_R11_DIR) && mkdir -p $(COMPARE_R11_DIR)/new $(COMPARE_R11_DIR)/old
	@bench='sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v tb/staircase_tb.sv tb/omission_monitor.sv'; \
	printf '%s\n' $(call design_files,designs/$(TOP)_r12.json) $$bench > $(COMPARE_R11_DIR)/new/files.f; \
	printf '%s\n' $(call design_files,designs/$(TOP)_r11.json) $$bench > $(COMPARE_R11_DIR)/old/files.f
	@status=0; runs=0; for run_args in $(COMPARE_R11_RUNS); do \
	  args=$$(echo $$run_args | tr '~' ' '); test=$$(echo "$$args" | sed -n 's/.*+test=\([^ ]*\).*/\1/p'); \
	  case " $$args " in *" +cases=$(COMPARE_R11_CASES) "*) ;; *) echo "compare $$test: not run on $(COMPARE_R11_CASES)"; status=1; continue;; esac; \
	  runs=$$((runs + 1)); \
	  for side in new old; do \
	    run=$(COMPARE_R11_DIR)/$$side/$$test; \
	    timeout $(OMISSION_RUN_LIMIT_S) $(SIM) -f $(COMPARE_R11_DIR)/$$side/files.f --top staircase_tb $$args +period_ns=1.0 \
	      +omission_log=$$run.omissions +stream_log=$$run.stream > $$run.log 2>&1 \
	      && grep -q '^BENCH PASS' $$run.log && ! grep -q '^BENCH FAIL' $$run.log \
	      && echo PASS > $$run.verdict || echo FAIL > $$run.verdict; \
	  done; \
	  new=$(COMPARE_R11_DIR)/new/$$test; old=$(COMPARE_R11_DIR)/old/$$test; \
	  if [ "$$(cat $$new.verdict)" != PASS ]; then echo "compare $$test: release 1.2's run failed (see $$new.log)"; status=1; continue; fi; \
	  cases=$$(sed -n 's/^case \([a-z0-9_]*\): [0-9]* input lines.*/\1/p' $$new.log | sort -u); fours=0; \
	  for name in $$cases; do \
	    count=$$(sed -n 's/^pass_two_rejections \([0-9]*\)$$/\1/p' $(COMPARE_R11_CASES)/$$name/info.txt 2>/dev/null); \
	    if [ -z "$$count" ]; then echo "compare $$test: case $$name states no pass_two_rejections"; status=1; count=0; fi; \
	    fours=$$((fours + count)); \
	  done; \
	  stream=differs; [ -s $$new.stream ] && cmp -s $$new.stream $$old.stream && stream=equal; \
	  omissions=differs; [ -s $$new.omissions ] && cmp -s $$new.omissions $$old.omissions && omissions=equal; \
	  same=no; [ $$stream = equal ] && [ $$omissions = equal ] && same=yes; \
	  parts="stream $$stream, omission log $$omissions"; \
	  if [ $$fours -eq 0 ] && [ $$same = yes ] && [ "$$(cat $$old.verdict)" = PASS ]; then \
	    echo "compare $$test: equal, $$(wc -l < $$new.stream) stream lines, $$(wc -l < $$new.omissions) omission lines"; \
	  elif [ $$fours -eq 0 ]; then \
	    echo "compare $$test: DIFFERENT where the model has no pass 2 decode of four errors ($$parts, release 1.1's bench $$(cat $$old.verdict))"; status=1; \
	  elif [ $$same = no ]; then \
	    echo "compare $$test: differs as expected, $$fours pass 2 decodes of four errors ($$parts, release 1.1's bench $$(cat $$old.verdict))"; \
	  else \
	    echo "compare $$test: EQUAL where the model rejects $$fours pass 2 decodes of four errors"; status=1; \
	  fi; \
	done; \
	if [ $$runs -eq 0 ]; then echo "compare: no bench run found in designs/$(TOP)_r12.json"; status=1; fi; exit $$status

# PORT-EXACT COMPARISON WITH RELEASE 1.2
# Every bench run of release 1.3's top configuration, with its own plusargs
# and clock period, once on release 1.3's RTL and once on release 1.2's.
# Release 1.3 changes timing alone, so both runs must pass the bench and give
# equal port streams, omission logs and bench transcripts, byte for byte. The
# omission log holds the counters as each core reset reaches them and at the
# end of the run. The transcript runs from the bench's test line to its
# verdict and holds the counters that the bench reads at the register port,
# its samples of them and its figures.
COMPARE_R12_DIR := $(BUILD_DIR)/compare_1.2
COMPARE_R12_DESIGN := designs/$(TOP)_r13.json
COMPARE_R12_RUNS = $(shell $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(COMPARE_R12_DESIGN) | tr ' ' '~')

.PHONY: compare-1.2
compare-1.2:
	@rm -rf $(COMPARE_R12_DIR) && mkdir -p $(COMPARE_R12_DIR)/new $(COMPARE_R12_DIR)/old
	@bench='sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v tb/staircase_tb.sv tb/omission_monitor.sv'; \
	printf '%s\n' $(call design_files,$(COMPARE_R12_DESIGN)) $$bench > $(COMPARE_R12_DIR)/new/files.f; \
	printf '%s\n' $(call design_files,designs/$(TOP)_r12.json) $$bench > $(COMPARE_R12_DIR)/old/files.f
	@period=$(call first_clock_ns,$(COMPARE_R12_DESIGN)); \
	[ -n "$$period" ] || { echo "compare: no clock period in $(COMPARE_R12_DESIGN)"; exit 1; }; \
	status=0; runs=0; for run_args in $(COMPARE_R12_RUNS); do \
	  args=$$(echo $$run_args | tr '~' ' '); test=$$(echo "$$args" | sed -n 's/.*+test=\([^ ]*\).*/\1/p'); \
	  runs=$$((runs + 1)); passed=yes; \
	  for side in new old; do \
	    run=$(COMPARE_R12_DIR)/$$side/$$test; \
	    timeout $(OMISSION_RUN_LIMIT_S) $(SIM) -f $(COMPARE_R12_DIR)/$$side/files.f --top staircase_tb $$args +period_ns=$$period \
	      +omission_log=$$run.omissions +stream_log=$$run.stream > $$run.log 2>&1 \
	      && grep -q '^BENCH PASS' $$run.log && ! grep -q '^BENCH FAIL' $$run.log \
	      || { echo "compare $$test: the $$side RTL's run failed (see $$run.log)"; passed=no; status=1; }; \
	    sed -n '/^test [^ ]*: clk /,/^BENCH \(PASS\|FAIL\)$$/p' $$run.log > $$run.bench; \
	  done; \
	  new=$(COMPARE_R12_DIR)/new/$$test; old=$(COMPARE_R12_DIR)/old/$$test; differs=; \
	  for part in stream omissions bench; do \
	    [ -s $$new.$$part ] && cmp -s $$new.$$part $$old.$$part || differs="$$differs $$part"; \
	  done; \
	  if [ -n "$$differs" ]; then \
	    echo "compare $$test: DIFFERENT or empty:$$differs (cmp $$new.stream $$old.stream)"; status=1; \
	  elif [ $$passed = yes ]; then \
	    echo "compare $$test: equal at $$period ns, $$(wc -l < $$new.stream) stream lines, $$(wc -l < $$new.omissions) omission lines" \
	      "($$(grep -c '^counters' $$new.omissions) with counters), $$(wc -l < $$new.bench) bench lines"; \
	  fi; \
	done; \
	if [ $$runs -eq 0 ]; then echo "compare: no bench run found in $(COMPARE_R12_DESIGN)"; status=1; fi; exit $$status

# PORT-EXACT COMPARISON WITH RELEASE 1.3
# Every bench run of release 1.3's top configuration, on release 1.2's cases,
# once on release 1.3.1's RTL and once on release 1.3's. No decode of those
# cases leaves a word that is no codeword, so both must give equal port
# streams and bench transcripts, byte for byte. The moved frame slots shift
# some syndrome writes by a cycle, which can move a decode across a core
# reset that cuts a pass, so the omission logs, which hold the counters as
# the reset reaches them, are compared and their differences shown.
COMPARE_R13_DIR := $(BUILD_DIR)/compare_1.3
COMPARE_R13_RUNS_DESIGN := designs/$(TOP)_r13.json
COMPARE_R13_NEW_DESIGN := designs/$(TOP)_r131.json
COMPARE_R13_RUNS = $(shell $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(COMPARE_R13_RUNS_DESIGN) | tr ' ' '~')

.PHONY: compare-1.3
compare-1.3:
	@rm -rf $(COMPARE_R13_DIR) && mkdir -p $(COMPARE_R13_DIR)/new $(COMPARE_R13_DIR)/old
	@bench='sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v tb/staircase_tb.sv tb/omission_monitor.sv'; \
	printf '%s\n' $(call design_files,$(COMPARE_R13_NEW_DESIGN)) $$bench > $(COMPARE_R13_DIR)/new/files.f; \
	printf '%s\n' $(call design_files,$(COMPARE_R13_RUNS_DESIGN)) $$bench > $(COMPARE_R13_DIR)/old/files.f
	@period=$(call first_clock_ns,$(COMPARE_R13_RUNS_DESIGN)); \
	[ -n "$$period" ] || { echo "compare: no clock period in $(COMPARE_R13_RUNS_DESIGN)"; exit 1; }; \
	status=0; runs=0; for run_args in $(COMPARE_R13_RUNS); do \
	  args=$$(echo $$run_args | tr '~' ' '); test=$$(echo "$$args" | sed -n 's/.*+test=\([^ ]*\).*/\1/p'); \
	  runs=$$((runs + 1)); passed=yes; \
	  for side in new old; do \
	    run=$(COMPARE_R13_DIR)/$$side/$$test; \
	    timeout $(OMISSION_RUN_LIMIT_S) $(SIM) -f $(COMPARE_R13_DIR)/$$side/files.f --top staircase_tb $$args +period_ns=$$period \
	      +omission_log=$$run.omissions +stream_log=$$run.stream > $$run.log 2>&1 \
	      && grep -q '^BENCH PASS' $$run.log && ! grep -q '^BENCH FAIL' $$run.log \
	      || { echo "compare $$test: the $$side RTL's run failed (see $$run.log)"; passed=no; status=1; }; \
	    sed -n '/^test [^ ]*: clk /,/^BENCH \(PASS\|FAIL\)$$/p' $$run.log > $$run.bench; \
	  done; \
	  new=$(COMPARE_R13_DIR)/new/$$test; old=$(COMPARE_R13_DIR)/old/$$test; differs=; \
	  for part in stream bench; do \
	    [ -s $$new.$$part ] && cmp -s $$new.$$part $$old.$$part || differs="$$differs $$part"; \
	  done; \
	  [ -s $$new.omissions ] || differs="$$differs omissions"; \
	  cmp -s $$new.omissions $$old.omissions || { echo "compare $$test: omission logs differ:"; \
	    diff $$old.omissions $$new.omissions | sed 's/^/  /'; }; \
	  if [ -n "$$differs" ]; then \
	    echo "compare $$test: DIFFERENT or empty:$$differs (cmp $$new.stream $$old.stream)"; status=1; \
	  elif [ $$passed = yes ]; then \
	    echo "compare $$test: streams and bench transcripts equal at $$period ns, $$(wc -l < $$new.stream) stream lines, $$(wc -l < $$new.omissions) omission lines" \
	      "($$(grep -c '^counters' $$new.omissions) with counters), $$(wc -l < $$new.bench) bench lines"; \
	  fi; \
	done; \
	if [ $$runs -eq 0 ]; then echo "compare: no bench run found in $(COMPARE_R13_RUNS_DESIGN)"; status=1; fi; exit $$status

# Mutants are drawn over every module of the top's RTL, the partition's
# included, so one run at the top covers both levels.
MUTANT_JOBS ?= 8
.PHONY: coverage mutants
coverage:
	$(SIGNOFF) run signoff/$(TOP_CONFIG).toml -j $(SIGNOFF_JOBS) --only coverage --out $(BUILD_DIR)/signoff/$(TOP_CONFIG).coverage

mutants:
	$(SIGNOFF) run signoff/$(TOP_CONFIG).toml -j $(MUTANT_JOBS) --only mutants --out $(BUILD_DIR)/signoff/$(TOP_CONFIG).mutants

# PARTITION LAYOUT

$(PART_DIR)/floorplan.odb: $(PART_DIR)/synth/$(PARTITION).v $(call stamp,flow/partition/floorplan.tcl flow/partition/settings.tcl $(VARIANT_SETTINGS_PARTITION) flow/settings/asap7.tcl $(wildcard flow/common/*.tcl) $(SDC_DEPENDENCIES))
	$(PNR) flow/partition/floorplan.tcl

$(PART_DIR)/macros.odb: $(PART_DIR)/floorplan.odb $(call stamp,flow/partition/macros.tcl)
	$(PNR) flow/partition/macros.tcl

$(PART_DIR)/pins.odb: $(PART_DIR)/macros.odb $(call stamp,flow/partition/pins.tcl)
	$(PNR) flow/partition/pins.tcl

$(PART_DIR)/pdn.odb: $(PART_DIR)/pins.odb $(call stamp,flow/partition/pdn.tcl)
	$(PNR) flow/partition/pdn.tcl

$(PART_DIR)/scan.odb: $(PART_DIR)/pdn.odb $(call stamp,flow/partition/scan.tcl)
	$(PNR) flow/partition/scan.tcl

$(PART_DIR)/place.odb: $(PART_DIR)/scan.odb $(call stamp,flow/partition/place.tcl)
	$(PNR) flow/partition/place.tcl

# The placed partition's abstract and slow view, on which the top is placed.
$(PART_DIR)/$(PARTITION).lef: $(PART_DIR)/place.odb $(call stamp,flow/partition/abstract.tcl)
	$(PNR) flow/partition/abstract.tcl

$(PART_DIR)/$(PARTITION)_ss.lib: $(PART_DIR)/$(PARTITION).lef

.PHONY: place-partition check-partition-floorplan picture-partition
place-partition: $(PART_DIR)/place.odb

check-partition-floorplan: $(PART_DIR)/place.odb
	$(PYTHON) flow/check_floorplan.py partition

picture-partition: $(PART_DIR)/place.odb
	LEVEL=partition STAGE=place QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

PART_FINAL := $(PART_DIR)/final
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= /opt/eda/bin/python3

$(PART_DIR)/cts.odb: $(PART_DIR)/place.odb $(call stamp,flow/partition/cts.tcl)
	$(PNR) flow/partition/cts.tcl

$(PART_DIR)/route.odb: $(PART_DIR)/cts.odb $(call stamp,flow/partition/route.tcl)
	$(PNR) flow/partition/route.tcl

ifneq ($(RELEASE),1.2)
$(PART_FINAL)/$(PARTITION).odb: $(PART_DIR)/route.odb $(call stamp,flow/partition/final.tcl)
	$(PNR) flow/partition/final.tcl
endif

$(PART_FINAL)/$(PARTITION).def: $(PART_FINAL)/$(PARTITION).odb

# Each timing view is written in a session of its own, one corner loaded.
$(PART_FINAL)/$(PARTITION)_%.lib: $(PART_FINAL)/$(PARTITION).odb $(call stamp,flow/partition/views.tcl)
	VIEW_CORNER=$* $(PNR) flow/partition/views.tcl

$(PART_FINAL)/$(PARTITION).lef: $(PART_FINAL)/$(PARTITION)_slow.lib

define PARTITION_GDS
$(PYTHON_EXE) flow/gds.py --def $< --out $@ --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
  --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef \
  --gds $(foreach vt,R L SL SRAM,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  --allow-empty 'fake(ram|regfile)_.*'
endef

$(PART_FINAL)/$(PARTITION).gds: $(PART_FINAL)/$(PARTITION).def $(call stamp,flow/gds.py)
	$(PARTITION_GDS)

.PHONY: final-partition signoff-partition-route
final-partition: $(foreach c,slow typical fast,$(PART_FINAL)/$(PARTITION)_$(c).lib) $(PART_FINAL)/$(PARTITION).lef $(PART_FINAL)/$(PARTITION).gds \
  $(if $(filter 1.2,$(RELEASE)),$(PART_DIR)/eco/reference.v $(PART_FINAL)/$(PARTITION).start_paths.rpt)

signoff-partition-route: final-partition
	$(SIGNOFF) run signoff/$(PART_CONFIG).toml -j 8 --only slack,electrical,clocks,placement,routing --out $(BUILD_DIR)/signoff/$(PART_CONFIG).route

# TOP LAYOUT
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth/$(TOP).v $(PART_DIR)/$(PARTITION).lef $(PART_DIR)/$(PARTITION)_ss.lib $(call stamp,flow/top/floorplan.tcl flow/top/settings.tcl $(VARIANT_SETTINGS_TOP) flow/settings/asap7.tcl $(wildcard flow/common/*.tcl) $(SDC_DEPENDENCIES))
	$(PNR) flow/top/floorplan.tcl

$(TOP_DIR)/macros.odb: $(TOP_DIR)/floorplan.odb $(call stamp,flow/top/macros.tcl)
	$(PNR) flow/top/macros.tcl

$(TOP_DIR)/pins.odb: $(TOP_DIR)/macros.odb $(call stamp,flow/top/pins.tcl)
	$(PNR) flow/top/pins.tcl

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pins.odb $(call stamp,flow/top/pdn.tcl)
	$(PNR) flow/top/pdn.tcl

$(TOP_DIR)/scan.odb: $(TOP_DIR)/pdn.odb $(call stamp,flow/top/scan.tcl)
	$(PNR) flow/top/scan.tcl

$(TOP_DIR)/place.odb: $(TOP_DIR)/scan.odb $(call stamp,flow/top/place.tcl)
	$(PNR) flow/top/place.tcl

TOP_FINAL := $(TOP_DIR)/final
PART_VIEWS := $(PART_FINAL)/$(PARTITION).lef $(foreach c,slow typical fast,$(PART_FINAL)/$(PARTITION)_$(c).lib)

$(TOP_DIR)/cts.odb: $(TOP_DIR)/place.odb $(PART_VIEWS) $(call stamp,flow/top/cts.tcl flow/top/open.tcl)
	$(PNR) flow/top/cts.tcl

$(TOP_DIR)/route.odb: $(TOP_DIR)/cts.odb $(call stamp,flow/top/route.tcl)
	$(PNR) flow/top/route.tcl

ifneq ($(RELEASE),1.2)
$(TOP_FINAL)/$(TOP).odb: $(TOP_DIR)/route.odb $(call stamp,flow/top/final.tcl)
	$(PNR) flow/top/final.tcl
endif

$(TOP_FINAL)/$(TOP).def: $(TOP_FINAL)/$(TOP).odb

# $(call top_gds,PARTITION FINAL FOLDER)
top_gds = $(PYTHON_EXE) flow/gds.py --def $< --out $@ --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
  --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(abspath $(1)/$(PARTITION).lef) \
  --gds $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  --blocks $(1)/$(PARTITION).gds

$(TOP_FINAL)/$(TOP).gds: $(TOP_FINAL)/$(TOP).def $(PART_FINAL)/$(PARTITION).gds $(call stamp,flow/gds.py)
	$(call top_gds,$(PART_FINAL))

.PHONY: final-top
final-top: $(TOP_FINAL)/$(TOP).gds

.PHONY: place-top check-top-floorplan picture-top
place-top: $(TOP_DIR)/place.odb

check-top-floorplan: $(TOP_DIR)/place.odb
	$(PYTHON) flow/check_floorplan.py top

picture-top: $(TOP_DIR)/place.odb
	LEVEL=top STAGE=place QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

# RELEASE 1.2, A METAL-ONLY CHANGE OF RELEASE 1.1
# The stage starts from release 1.1's routed and filled partition. The cone
# tool finds the change in the changed registers' cones and plans it as pin
# moves or spare gates. The pins stage reconnects them, the wiring tool cuts
# each leaving pin off its old net and plans a branch to each joining pin,
# the router draws the branches in a scratch layout where every other shape
# is held, and the spliced DEF becomes the final database. The top keeps
# release 1.1's own layout, copied as it is.
ifeq ($(RELEASE),1.2)
START_PART_FINAL := $(START_BUILD_DIR)/$(PARTITION)/final
START_TOP_FINAL := $(START_BUILD_DIR)/$(TOP)/final
ECO_STAGE_DIR := $(PART_DIR)/eco
ECO_STAGE_REGISTERS := u_correction_unit.apply_q
FUNCTION_LIBS = $(call asap7_slow,LVT) $(call asap7_slow,SLVT) $(call asap7_slow,RVT)
ECO_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(UNIT_LEFS)

# A make of another release is given its own build folder, since this one's
# is in the environment.
.PHONY: start-layout
start-layout:
	$(MAKE) RELEASE=1.1 BUILD_DIR=$(START_BUILD_DIR) final-partition final-top $(START_TOP_FINAL)/$(TOP).lef

$(ECO_STAGE_DIR)/patch.json: $(PART_DIR)/synth/$(PARTITION).v $(call stamp,flow/eco/rewire.py flow/eco/cone.py $(START_PART_FINAL)/$(PARTITION).v $(START_PART_FINAL)/$(PARTITION).def)
	@mkdir -p $(@D)
	$(PYTHON) flow/eco/rewire.py --new $< --frozen $(START_PART_FINAL)/$(PARTITION).v --def $(START_PART_FINAL)/$(PARTITION).def \
	  --liberty $(FUNCTION_LIBS) $(addprefix --register ,$(ECO_STAGE_REGISTERS)) --out $@ --tcl $(@D)/patch.tcl

# The reference of the sign-off equivalence: release 1.1's synthesized
# netlist with the changed registers' cones that synthesis of release 1.2
# gives. A fresh synthesis of release 1.2 builds every cone anew, and against
# the kept layout the sign-off proof leaves a Chien register undecided.
$(ECO_STAGE_DIR)/reference.v: $(PART_DIR)/synth/$(PARTITION).v $(call stamp,flow/eco/reference.py flow/eco/cone.py $(START_BUILD_DIR)/$(PARTITION)/synth/$(PARTITION).v)
	@mkdir -p $(@D)
	$(PYTHON) flow/eco/reference.py --start $(START_BUILD_DIR)/$(PARTITION)/synth/$(PARTITION).v --new $< \
	  $(addprefix --register ,$(ECO_STAGE_REGISTERS)) --out $@

$(ECO_STAGE_DIR)/pins.def: $(ECO_STAGE_DIR)/patch.json $(call stamp,flow/eco/pins.tcl flow/eco/moves.tcl $(START_PART_FINAL)/$(PARTITION).odb)
	FROZEN_DIR=$(START_PART_FINAL) ECO_PATCH=$(@D)/patch.tcl $(PNR) flow/eco/pins.tcl > $(@D)/pins.log 2>&1 \
	  || { tail -n 20 $(@D)/pins.log; exit 1; }
	grep '^eco:' $(@D)/pins.log

$(ECO_STAGE_DIR)/scratch.tcl: $(ECO_STAGE_DIR)/pins.def $(call stamp,flow/eco/wires.py)
	$(PYTHON) flow/eco/wires.py plan --def $< --lef $(ECO_LEFS) --patch $(@D)/patch.json --plan $(@D)/plan.json --scratch $@

$(ECO_STAGE_DIR)/branches.def: $(ECO_STAGE_DIR)/scratch.tcl $(call stamp,flow/eco/branches.tcl)
	$(PNR) flow/eco/branches.tcl > $(@D)/branches.log 2>&1 || { tail -n 20 $(@D)/branches.log; exit 1; }
	grep -E '^eco:|DRT-9910|Total wire length on LAYER M[234] ' $(@D)/branches.log

$(ECO_STAGE_DIR)/route.def: $(ECO_STAGE_DIR)/branches.def
	$(PYTHON) flow/eco/wires.py splice --def $(@D)/pins.def --lef $(ECO_LEFS) --plan $(@D)/plan.json \
	  --routed $< --violations $(@D)/branches.drc.rpt --out $@ --nets $(@D)/changed.tcl

$(PART_FINAL)/$(PARTITION).odb: $(ECO_STAGE_DIR)/route.def $(call stamp,flow/eco/final.tcl flow/eco/moves.tcl)
	FROZEN_DIR=$(START_PART_FINAL) $(PNR) flow/eco/final.tcl
	$(PYTHON) flow/eco/wires.py compare $(ECO_STAGE_DIR)/route.def $(@D)/$(PARTITION).def

# The same paths in the start database, for the record of the change.
$(PART_FINAL)/$(PARTITION).start_paths.rpt: $(PART_FINAL)/$(PARTITION).odb $(call stamp,flow/eco/start_paths.tcl)
	FROZEN_DIR=$(START_PART_FINAL) $(PNR) flow/eco/start_paths.tcl > $(ECO_STAGE_DIR)/start_paths.log 2>&1 \
	  || { tail -n 20 $(ECO_STAGE_DIR)/start_paths.log; exit 1; }

# The top's own layout, the files that its views and flat timing read.
START_TOP_FILES := $(addprefix $(TOP).,odb def v sdc) $(foreach c,slow typical fast,$(TOP)_$(c).spef)
$(TOP_FINAL)/$(TOP).odb: $(call stamp,$(addprefix $(START_TOP_FINAL)/,$(START_TOP_FILES)))
	@mkdir -p $(@D)
	cp $(addprefix $(START_TOP_FINAL)/,$(START_TOP_FILES)) $(@D)/

# Release 1.1's netlists, DEF and GDS as rebuilt for the start, against the
# manifest of its hand-off.
.PHONY: check-start-rebuilt
check-start-rebuilt:
	$(PYTHON) flow/handoff.py --release 1.1 --build $(START_BUILD_DIR) --compare runs/handoff-1.1.rst

.PHONY: eco-partition-stage
eco-partition-stage: $(PART_FINAL)/$(PARTITION).odb $(ECO_STAGE_DIR)/reference.v

# Masks that the change touches, by an XOR of each layer of the two GDS files.
ECO_ALLOWED_MASKS := M2 M3 M4 V1 V2 V3
.PHONY: check-masks
check-masks: $(PART_FINAL)/$(PARTITION).gds
	$(PYTHON_EXE) flow/eco/mask_diff.py --start $(START_PART_FINAL)/$(PARTITION).gds --final $< \
	  --tech $(ASAP7_DIR)/KLayout/asap7.lyt --allowed $(ECO_ALLOWED_MASKS)

# Pictures of the change's area in the start and final layouts, with the
# changed nets highlighted, written to doc/images/r12.
.PHONY: picture-change
picture-change: $(PART_FINAL)/$(PARTITION).odb
	@mkdir -p doc/images/r12
	@nets=$$(sed -n 's/^set eco_changed_nets {\(.*\)}$$/\1/p' $(ECO_STAGE_DIR)/changed.tcl | tr -d '{}'); \
	cell=$$(sed -n '/^set eco_moves {/{n;p;}' $(ECO_STAGE_DIR)/patch.tcl | tr -d '{}' | awk '{print $$1}'); \
	for which in start final; do \
	  def=$$([ $$which = start ] && echo $(START_PART_FINAL) || echo $(PART_FINAL))/$(PARTITION).def; \
	  PICTURE_DEF=$$def PICTURE_NETS="$$nets" PICTURE_CELL=$$cell PICTURE_OUT=doc/images/r12/change_$$which.png \
	    $(PICTURE) flow/eco/picture.tcl > $(ECO_STAGE_DIR)/picture_$$which.log 2>&1 \
	    || { tail -n 5 $(ECO_STAGE_DIR)/picture_$$which.log; exit 1; }; \
	done; echo "picture-change: doc/images/r12/change_start.png, change_final.png"

# SPARE TRIAL
# The same change made from spare gates alone, with the pin moves left out,
# in a folder of its own. It is not the release: it tries the spare map, the
# new nets and the routing of a larger change on the same start.
SPARE_TRIAL_DIR := $(BUILD_DIR)/spare_trial
SPARE_TRIAL_ECO := $(SPARE_TRIAL_DIR)/$(PARTITION)/eco
.PHONY: eco-spare-trial
eco-spare-trial: $(PART_DIR)/synth/$(PARTITION).v
	@rm -rf $(SPARE_TRIAL_DIR) && mkdir -p $(SPARE_TRIAL_ECO)
	$(PYTHON) flow/eco/rewire.py --new $< --frozen $(START_PART_FINAL)/$(PARTITION).v --def $(START_PART_FINAL)/$(PARTITION).def \
	  --liberty $(FUNCTION_LIBS) $(addprefix --register ,$(ECO_STAGE_REGISTERS)) --spares-only --mapper "$(ECO_MAPPER)" \
	  --spare-masters $(SPARE_MASTERS) --work $(SPARE_TRIAL_ECO)/map --out $(SPARE_TRIAL_ECO)/patch.json --tcl $(SPARE_TRIAL_ECO)/patch.tcl
	BUILD_DIR=$(SPARE_TRIAL_DIR) FROZEN_DIR=$(START_PART_FINAL) ECO_PATCH=$(SPARE_TRIAL_ECO)/patch.tcl \
	  $(PNR) flow/eco/pins.tcl > $(SPARE_TRIAL_ECO)/pins.log 2>&1 || { tail -n 20 $(SPARE_TRIAL_ECO)/pins.log; exit 1; }
	$(PYTHON) flow/eco/wires.py plan --def $(SPARE_TRIAL_ECO)/pins.def --lef $(ECO_LEFS) --patch $(SPARE_TRIAL_ECO)/patch.json \
	  --plan $(SPARE_TRIAL_ECO)/plan.json --scratch $(SPARE_TRIAL_ECO)/scratch.tcl
	BUILD_DIR=$(SPARE_TRIAL_DIR) $(PNR) flow/eco/branches.tcl > $(SPARE_TRIAL_ECO)/branches.log 2>&1 \
	  || { tail -n 20 $(SPARE_TRIAL_ECO)/branches.log; exit 1; }
	$(PYTHON) flow/eco/wires.py splice --def $(SPARE_TRIAL_ECO)/pins.def --lef $(ECO_LEFS) --plan $(SPARE_TRIAL_ECO)/plan.json \
	  --routed $(SPARE_TRIAL_ECO)/branches.def --violations $(SPARE_TRIAL_ECO)/branches.drc.rpt \
	  --out $(SPARE_TRIAL_ECO)/route.def --nets $(SPARE_TRIAL_ECO)/changed.tcl
	BUILD_DIR=$(SPARE_TRIAL_DIR) FROZEN_DIR=$(START_PART_FINAL) $(PNR) flow/eco/final.tcl > $(SPARE_TRIAL_DIR)/final.log 2>&1 \
	  || { tail -n 20 $(SPARE_TRIAL_DIR)/final.log; exit 1; }
	grep '^timing:' $(SPARE_TRIAL_DIR)/final.log
	$(PYTHON) flow/eco/wires.py compare $(SPARE_TRIAL_ECO)/route.def $(SPARE_TRIAL_DIR)/$(PARTITION)/final/$(PARTITION).def
	$(PYTHON) flow/eco/spares.py --start $(START_PART_FINAL)/$(PARTITION).v --final $(SPARE_TRIAL_DIR)/$(PARTITION)/final/$(PARTITION).v
	$(SIGNOFF) run signoff/$(PART_CONFIG).toml -j $(SIGNOFF_JOBS) -D final=$(SPARE_TRIAL_DIR)/$(PARTITION)/final \
	  --only frozen,routing,equiv,structure,slack --out $(BUILD_DIR)/signoff/$(PART_CONFIG).spare_trial
endif

# PICTURES OF THE FINAL LAYOUTS
# Macros outlined and named at both levels, and the partition's placement
# density, written to doc/images/.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit
PICTURE_DIR := $(if $(filter 1.1 1.2 1.3 1.3.1,$(RELEASE)),doc/images/r$(subst .,,$(RELEASE)),doc/images)
.PHONY: pictures picture-partition-final picture-top-final
pictures: picture-partition-final picture-top-final

picture-partition-final: $(PART_FINAL)/$(PARTITION).def
	@mkdir -p $(PICTURE_DIR)
	LEVEL=partition BUILD_DIR='$(BUILD_DIR)' PICTURE_DIR=$(PICTURE_DIR) $(PICTURE) flow/picture_final.tcl

picture-top-final: $(TOP_FINAL)/$(TOP).def $(PART_FINAL)/$(PARTITION).lef
	@mkdir -p $(PICTURE_DIR)
	LEVEL=top BUILD_DIR='$(BUILD_DIR)' PICTURE_DIR=$(PICTURE_DIR) $(PICTURE) flow/picture_final.tcl

# LATE CHANGE
# The frozen RTL stays in rtl/. The ECO's patches apply to a copy, which
# synthesis reads.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(ECO_BUILD_DIR)/rtl/patched: $(call stamp,$(wildcard rtl/*.sv) $(ECO_PATCHES))
	rm -rf $(@D) && mkdir -p $(@D) && cp rtl/*.sv $(@D)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_BUILD_DIR) < $$patch || exit 1; done
	touch $@

# The ECO is a stage on the frozen partition's final database. The cones of
# the changed registers come from the new netlist; every view is then
# written again by the frozen design's own final and view scripts.
ECO_REGISTERS := u_correction_unit.apply_q
ECO_DIR := $(ECO_BUILD_DIR)/$(PARTITION)
ECO_FINAL := $(ECO_DIR)/final

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/synth/$(PARTITION).v $(PART_FINAL)/$(PARTITION).odb $(call stamp,flow/eco/cone.py)
	$(PYTHON) flow/eco/cone.py --new $< --frozen $(PART_FINAL)/$(PARTITION).v \
	  $(addprefix --register ,$(ECO_REGISTERS)) --out $@

$(ECO_DIR)/route.odb: $(ECO_DIR)/patch.tcl $(call stamp,flow/eco/eco.tcl)
	BUILD_DIR=$(ECO_BUILD_DIR) FROZEN_DIR=$(PART_FINAL) ECO_PATCH=$< $(PNR) flow/eco/eco.tcl

$(ECO_FINAL)/$(PARTITION).odb: $(ECO_DIR)/route.odb $(call stamp,flow/partition/final.tcl)
	BUILD_DIR=$(ECO_BUILD_DIR) $(PNR) flow/partition/final.tcl

$(ECO_FINAL)/$(PARTITION).def: $(ECO_FINAL)/$(PARTITION).odb

$(ECO_FINAL)/$(PARTITION)_%.lib: $(ECO_FINAL)/$(PARTITION).odb $(call stamp,flow/partition/views.tcl)
	BUILD_DIR=$(ECO_BUILD_DIR) VIEW_CORNER=$* $(PNR) flow/partition/views.tcl

$(ECO_FINAL)/$(PARTITION).lef: $(ECO_FINAL)/$(PARTITION)_slow.lib

$(ECO_FINAL)/$(PARTITION).gds: $(ECO_FINAL)/$(PARTITION).def $(call stamp,flow/gds.py)
	$(PARTITION_GDS)

# The top keeps its own frozen layout. Its ECO stage starts from the frozen
# top's routed database and runs the top's final script again over the ECO'd
# partition's views (which must keep the placed outline and pins): fill,
# supplies, the top's own final database, DEF and netlist, extraction,
# timing and drop. Its GDS merges the ECO'd partition.
ECO_TOP_DIR := $(ECO_BUILD_DIR)/$(TOP)
ECO_TOP_FINAL := $(ECO_TOP_DIR)/final
ECO_PART_VIEWS := $(ECO_FINAL)/$(PARTITION).lef $(foreach c,slow typical fast,$(ECO_FINAL)/$(PARTITION)_$(c).lib)

$(ECO_TOP_DIR)/route.odb: $(TOP_DIR)/route.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO_TOP_FINAL)/$(TOP).odb: $(ECO_TOP_DIR)/route.odb $(ECO_PART_VIEWS) $(call stamp,flow/top/final.tcl flow/top/open.tcl)
	BUILD_DIR=$(ECO_BUILD_DIR) $(PNR) flow/top/final.tcl

$(ECO_TOP_FINAL)/$(TOP).def: $(ECO_TOP_FINAL)/$(TOP).odb

$(ECO_TOP_FINAL)/$(TOP).gds: $(ECO_TOP_FINAL)/$(TOP).def $(ECO_FINAL)/$(PARTITION).gds $(ECO_FINAL)/$(PARTITION).lef $(call stamp,flow/gds.py)
	$(call top_gds,$(ECO_FINAL))

.PHONY: eco-partition eco-top
eco-partition: $(foreach c,slow typical fast,$(ECO_FINAL)/$(PARTITION)_$(c).lib) $(ECO_FINAL)/$(PARTITION).lef $(ECO_FINAL)/$(PARTITION).gds
eco-top: eco-partition $(ECO_TOP_FINAL)/$(TOP).gds

# ECO'S BUDGET
# The cells that the ECO added, removed, resized or moved, as the ECO's own
# sign-off run reports them, against 3% of the frozen partition's cells.
.PHONY: check-eco-budget
check-eco-budget:
	$(PYTHON) flow/check_eco_budget.py --report $(BUILD_DIR)/signoff/$(PARTITION)_eco/report.json \
	  --frozen-netlist $(PART_FINAL)/$(PARTITION).v

# HAND-OFF
# The ECO'd design at both levels, with the top's own views written over the
# ECO'd partition's, one corner a session. The manifest is the hand-off's
# run record.
$(ECO_TOP_FINAL)/$(TOP)_%.lib: $(ECO_TOP_FINAL)/$(TOP).odb $(ECO_FINAL)/$(PARTITION)_%.lib $(call stamp,flow/top/views.tcl)
	BUILD_DIR=$(ECO_BUILD_DIR) VIEW_CORNER=$* PARTITION_VIEWS=$(ECO_FINAL) VIEW_DIR=$(@D) $(PNR) flow/top/views.tcl

$(ECO_TOP_FINAL)/$(TOP).lef: $(ECO_TOP_FINAL)/$(TOP)_slow.lib

.PHONY: handoff
ifeq ($(RELEASE),1.0.1)
handoff: eco-top $(foreach c,slow typical fast,$(ECO_TOP_FINAL)/$(TOP)_$(c).lib) $(ECO_TOP_FINAL)/$(TOP).lef flat-timing-eco
	$(PYTHON) flow/handoff.py --build $(BUILD_DIR) --out $(BUILD_DIR)/handoff --manifest $(BUILD_DIR)/handoff.rst
	cp $(BUILD_DIR)/handoff.rst runs/handoff.rst
else
# Release 1.1: both levels with the top's own views, one corner a session.
$(TOP_FINAL)/$(TOP)_%.lib: $(TOP_FINAL)/$(TOP).odb $(PART_FINAL)/$(PARTITION)_%.lib $(call stamp,flow/top/views.tcl)
	VIEW_CORNER=$* PARTITION_VIEWS=$(PART_FINAL) VIEW_DIR=$(@D) $(PNR) flow/top/views.tcl

$(TOP_FINAL)/$(TOP).lef: $(TOP_FINAL)/$(TOP)_slow.lib

ifneq ($(filter 1.1 1.2,$(RELEASE)),)
handoff: final-top $(foreach c,slow typical fast,$(TOP_FINAL)/$(TOP)_$(c).lib) $(TOP_FINAL)/$(TOP).lef flat-timing
	$(PYTHON) flow/handoff.py --release $(RELEASE) --build $(BUILD_DIR) --out $(BUILD_DIR)/handoff --manifest $(BUILD_DIR)/handoff.rst
	cp $(BUILD_DIR)/handoff.rst runs/handoff-$(RELEASE).rst
else
# SELF-CONTAINED CONSTRAINTS
# From release 1.3 on, each level hands over one SDC file a mode and corner
# in place of the release's SDC files, which read their common file and the
# sign-off helper. It is written from the routed layout with every port
# budget as a value, must time the layout as the release's SDC does at that
# corner, and must read cleanly with the hand-off folder and the kit's
# Liberty alone.
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
PART_HANDOFF_SDC := $(foreach c,$(HANDOFF_CORNERS),$(foreach m,$(HANDOFF_MODES),$(PART_FINAL)/$(PARTITION)_$(c).$(m).sdc))
TOP_HANDOFF_SDC := $(foreach c,$(HANDOFF_CORNERS),$(foreach m,$(HANDOFF_MODES),$(TOP_FINAL)/$(TOP)_$(c).$(m).sdc))

# $(call handoff_sdc,LEVEL) for the target LEVEL_CORNER.MODE.sdc: the
# writing session, then a session that times the written file.
define handoff_sdc
SDC_LEVEL=$(1) SDC_CORNER=$(basename $*) SDC_MODE=$(subst .,,$(suffix $*)) \
  $(PNR) flow/handoff_sdc.tcl > $(@:.sdc=.log) 2>&1 || { tail -n 20 $(@:.sdc=.log); rm -f $@; exit 1; }
SDC_LEVEL=$(1) SDC_CORNER=$(basename $*) SDC_MODE=$(subst .,,$(suffix $*)) SDC_CHECK=1 \
  $(PNR) flow/handoff_sdc.tcl > $(@:.sdc=.check.log) 2>&1 || { tail -n 20 $(@:.sdc=.check.log); rm -f $@; exit 1; }
grep -h '^handoff-sdc' $(@:.sdc=.log) $(@:.sdc=.check.log)
endef

$(PART_HANDOFF_SDC): $(PART_FINAL)/$(PARTITION)_%.sdc: $(PART_FINAL)/$(PARTITION).odb $(call stamp,flow/handoff_sdc.tcl $(SDC_DEPENDENCIES))
	$(call handoff_sdc,partition)

$(TOP_HANDOFF_SDC): $(TOP_FINAL)/$(TOP)_%.sdc: $(TOP_FINAL)/$(TOP).odb $(PART_VIEWS) $(call stamp,flow/handoff_sdc.tcl $(SDC_DEPENDENCIES))
	$(call handoff_sdc,top)

# Each hand-off SDC in a timer session of its own, on the hand-off's
# netlist and parasitics. HANDOFF_DIR may name a copy of the folder.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_LOAD_DIR := $(BUILD_DIR)/handoff-load
STA_THREADS ?= 4
STA = sta -no_init -no_splash -threads $(STA_THREADS) -exit
.PHONY: check-handoff-sdc
check-handoff-sdc:
	@mkdir -p $(HANDOFF_LOAD_DIR); status=0; \
	for level in partition top; do for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF_LOAD_DIR)/$$level.$$corner.$$mode.log; \
	  HANDOFF_DIR=$(HANDOFF_DIR) SDC_LEVEL=$$level SDC_CORNER=$$corner SDC_MODE=$$mode $(STA) flow/check_handoff_sdc.tcl > $$log 2>&1 || status=1; \
	  grep '^handoff-load' $$log || { echo "handoff-load $$level $$mode $$corner: no result (see $$log)"; status=1; }; \
	done; done; done; exit $$status

handoff: final-top $(foreach c,slow typical fast,$(TOP_FINAL)/$(TOP)_$(c).lib) $(TOP_FINAL)/$(TOP).lef flat-timing $(PART_HANDOFF_SDC) $(TOP_HANDOFF_SDC)
	$(PYTHON) flow/handoff.py --release $(RELEASE) --build $(BUILD_DIR) --out $(BUILD_DIR)/handoff --manifest $(BUILD_DIR)/handoff.rst
	$(MAKE) --no-print-directory HANDOFF_DIR=$(BUILD_DIR)/handoff check-handoff-sdc
	cp $(BUILD_DIR)/handoff.rst runs/handoff-$(RELEASE).rst
endif
endif

# OWN CHECKS OF THE NETLISTS
# Scan shift through every chain of the placed netlists, and a four-state
# reset run of the top's RTL and synthesized netlist.
.PHONY: scan-partition scan-partition-final scan-top reset-check
scan-partition: $(PART_DIR)/place.odb $(BUILD_DIR)/cell_models/asap7_slow.v
	GATE_SIM='$(GATE_SIM)' PYTHON='$(PYTHON)' BUILD_DIR='$(BUILD_DIR)' bash tests/scan/run.sh partition

# Release 1.1 orders its chains by clock leaf after the tree is built, so
# the routed netlist's chains are shifted as well.
scan-partition-final: $(PART_FINAL)/$(PARTITION).odb $(BUILD_DIR)/cell_models/asap7_slow.v
	GATE_SIM='$(GATE_SIM)' PYTHON='$(PYTHON)' BUILD_DIR='$(BUILD_DIR)' SCAN_RUN=partition_final \
	  PARTITION_NETLIST=$(PART_FINAL)/$(PARTITION).v bash tests/scan/run.sh partition

scan-top: $(TOP_DIR)/place.odb $(BUILD_DIR)/cell_models/asap7_slow.v
	GATE_SIM='$(GATE_SIM)' PYTHON='$(PYTHON)' BUILD_DIR='$(BUILD_DIR)' bash tests/scan/run.sh top

reset-check: $(TOP_DIR)/synth/$(TOP).v $(PART_DIR)/synth/$(PARTITION).v $(BUILD_DIR)/cell_models/asap7_slow.v
	SIM='$(SIM)' GATE_SIM='$(GATE_SIM)' PYTHON='$(PYTHON)' BUILD_DIR='$(BUILD_DIR)' bash tests/reset/run.sh

# The same netlist run with the core reset held 40 cycles after power-up. It
# fails, and stays out of the landing checks as a listed miss.
.PHONY: reset-check-long
reset-check-long: $(TOP_DIR)/synth/$(TOP).v $(PART_DIR)/synth/$(PARTITION).v $(BUILD_DIR)/cell_models/asap7_slow.v
	SIM='$(SIM)' GATE_SIM='$(GATE_SIM)' PYTHON='$(PYTHON)' BUILD_DIR='$(BUILD_DIR)' PLUSARGS=+core_reset_cycles=40 bash tests/reset/run.sh gate

# The long core reset in two states, with the core acknowledge at 0 and at 1
# from power-up, on the synthesized netlist and the RTL. The rest of the
# state starts from the simulator's random draw of seed $(SIM_SEED).
.PHONY: reset-check-two-state
reset-check-two-state: $(TOP_DIR)/synth/$(TOP).v $(PART_DIR)/synth/$(PARTITION).v $(BUILD_DIR)/cell_models/asap7_slow.v
	SIM='$(SIM)' GATE_SIM='$(GATE_SIM)' PYTHON='$(PYTHON)' BUILD_DIR='$(BUILD_DIR)' \
	  TWO_STATE='$(TWO_STATE_OPTIONS) $(TOP)' bash tests/reset/run_two_state.sh gate rtl

# FLAT TIMING
# Both levels' routed netlists and parasitics, each mode at SS and FF.
.PHONY: flat-timing
flat-timing: final-partition final-top
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode $(PNR) flow/flat_timing.tcl > $(BUILD_DIR)/flat.$$mode.$$corner.log 2>&1 || status=1; \
	  grep '^flat' $(BUILD_DIR)/flat.$$mode.$$corner.log || { echo "flat $$mode $$corner: no result"; status=1; }; \
	done; done; exit $$status

# The same with the ECO'd partition's netlist and parasitics.
.PHONY: flat-timing-eco
flat-timing-eco: eco-top
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  FLAT_PARTITION_FINAL=$(ECO_FINAL) FLAT_TOP_FINAL=$(ECO_TOP_FINAL) FLAT_REPORT_DIR=$(ECO_BUILD_DIR)/flat FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	    $(PNR) flow/flat_timing.tcl > $(ECO_BUILD_DIR)/flat.$$mode.$$corner.log 2>&1 || status=1; \
	  grep '^flat' $(ECO_BUILD_DIR)/flat.$$mode.$$corner.log || { echo "flat $$mode $$corner: no result"; status=1; }; \
	done; done; exit $$status

# EARLY SIGN-OFF
.PHONY: early early-partition early-top
early: early-partition early-top

early-partition: $(PART_DIR)/place.def
	$(SIGNOFF) run signoff/$(PART_CONFIG).toml -j $(SIGNOFF_JOBS) --early $(PART_DIR)/place.def --out $(BUILD_DIR)/signoff/$(PART_CONFIG).early

early-top: $(TOP_DIR)/synth/$(TOP).v
	$(SIGNOFF) run signoff/$(TOP_CONFIG).toml -j $(SIGNOFF_JOBS) --early $(TOP_DIR)/synth/$(TOP).v --out $(BUILD_DIR)/signoff/$(TOP_CONFIG).early

$(PART_DIR)/place.def: $(PART_DIR)/place.odb

# PATH CLASSES
# The partition's worst setup slack by path class and at each SRAM clock
# gate's enable at SS, and hold at the macro pins at FF, at one stage of the
# build (CLASS_STAGE is place, cts, route or final).
CLASS_STAGE ?= final
.PHONY: path-classes
path-classes:
	@CLASS_STAGE=$(CLASS_STAGE) $(PNR) flow/path_classes.tcl > $(PART_DIR)/classes.$(CLASS_STAGE).log 2>&1; status=$$?; \
	grep '^classes' $(PART_DIR)/classes.$(CLASS_STAGE).log || { echo "classes: no result (see $(PART_DIR)/classes.$(CLASS_STAGE).log)"; status=1; }; exit $$status

# The top's stream ports and spine by class at SS and FF, and the clock at
# the stream ports' registers against the tree's mean.
.PHONY: top-classes
top-classes: final-top
	@status=0; for corner in slow fast; do \
	  CLASS_CORNER=$$corner $(PNR) flow/top_classes.tcl > $(TOP_DIR)/classes.$$corner.log 2>&1 || status=1; \
	  grep '^classes' $(TOP_DIR)/classes.$$corner.log || { echo "classes $$corner: no result"; status=1; }; \
	done; exit $$status

# CLOCK TREES AND TARGETS
# Insertion delay, skew and clock-pin slew of each level at SS and FF, and
# the IR-drop shares and port-register placement against the specification.
.PHONY: report-clocks check-targets
report-clocks: final-partition final-top
	@status=0; for level in partition top; do for corner in slow fast; do \
	  LEVEL=$$level CORNER=$$corner $(PNR) flow/report_clocks.tcl > $(BUILD_DIR)/clocks.$$level.$$corner.log 2>&1 || status=1; \
	  grep '^clocks' $(BUILD_DIR)/clocks.$$level.$$corner.log || { echo "clocks $$level $$corner: no result"; status=1; }; \
	done; done; exit $$status

check-targets:
	$(PYTHON) flow/check_targets.py --partition-report $(BUILD_DIR)/signoff/$(PART_CONFIG)/report.json \
	  --top-report $(BUILD_DIR)/signoff/$(TOP_CONFIG)/report.json --partition-final $(PART_FINAL)

# HOLD BUFFERS
# The hold repair's buffers in each routed netlist, and those of them that
# sit between a flop's output and scan inputs alone.
.PHONY: hold-buffers
hold-buffers: final-partition final-top
	$(PYTHON) flow/hold_buffers.py $(PART_FINAL)/$(PARTITION).v
	$(PYTHON) flow/hold_buffers.py $(TOP_FINAL)/$(TOP).v

# SLVT SHARE OF THE ROUTED NETLISTS
.PHONY: slvt-share
slvt-share: final-partition final-top
	@set -o pipefail; status=0; for netlist in $(PART_FINAL)/$(PARTITION).v $(TOP_FINAL)/$(TOP).v; do \
	  echo "slvt: $$netlist"; $(PYTHON) flow/cell_report.py $$netlist --max-slvt $(SLVT_MAX_PERCENT) | tail -n 2 || status=1; \
	done; exit $$status

# AREA AND POWER BY UNIT
# Both levels' synthesized cells by unit, kept, grouped and by cone, and the
# routed partition's power by unit from the sign-off run's own table.
# LAYOUT_BUILD_DIR may name another build of the same commit that holds the
# routed netlist and the sign-off runs.
LAYOUT_BUILD_DIR ?= $(BUILD_DIR)
UNIT_LEFS = $(addprefix $(ASAP7_DIR)/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef)
UNIT_FIGURES = $(PYTHON) flow/area_by_unit.py --liberty $(CHECK_LIBS) $(MACRO_LIBS) --lef $(UNIT_LEFS)

# The flat netlist's cells by unit alone, for a step that has no layout.
.PHONY: area-by-unit-synth
area-by-unit-synth: synth-partition
	$(UNIT_FIGURES) --top $(PARTITION) --flat $(PART_DIR)/synth/$(PARTITION).v --out $(UNIT_BUILD_DIR)/$(PARTITION)/synth

.PHONY: area-by-unit
area-by-unit: synth-units synth-partition synth-top
	$(UNIT_FIGURES) --top $(PARTITION) --flat $(PART_DIR)/synth/$(PARTITION).v \
	  --kept $(UNIT_BUILD_DIR)/$(PARTITION)/kept/$(PARTITION).v \
	  --grouped $(UNIT_BUILD_DIR)/$(PARTITION)/grouped/$(PARTITION).v \
	  --routed $(LAYOUT_BUILD_DIR)/$(PARTITION)/final/$(PARTITION).v \
	  --instances $(LAYOUT_BUILD_DIR)/signoff/$(PART_CONFIG)/power/instances.tsv \
	  --limits signoff/$(PART_CONFIG).limits.toml --report $(LAYOUT_BUILD_DIR)/signoff/$(PART_CONFIG)/report.json \
	  --out $(UNIT_BUILD_DIR)/$(PARTITION)
	$(UNIT_FIGURES) --top $(TOP) --flat $(TOP_DIR)/synth/$(TOP).v --box $(PARTITION)=$(PART_DIR)/synth/$(PARTITION).v \
	  --kept $(UNIT_BUILD_DIR)/$(TOP)/kept/$(TOP).v --grouped $(UNIT_BUILD_DIR)/$(TOP)/grouped/$(TOP).v \
	  --report $(LAYOUT_BUILD_DIR)/signoff/$(TOP_CONFIG)/report.json --out $(UNIT_BUILD_DIR)/$(TOP)

# WHOLE SIGN-OFF
# Releases 1.3.1, 1.3 and 1.1: both levels from a clean checkout to GDS, the whole sign-off
# run of each and the project's own checks. Release 1.0.1: every level of
# the frozen design and of the ECO the same way. A top runs after its
# partition, since its levels check reads that verdict; release 1.0.1's
# frozen design and ECO run side by side. Each run writes its figures to
# runs/signoff.csv, which is committed with the run's record. Every run and
# check goes on after a failure, and make fails at the end.
SIGNOFF_CORES ?= 7
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_CORES) --record --out $(BUILD_DIR)/signoff/$(1) \
  > $(BUILD_DIR)/signoff/$(1).log 2>&1; status=$$?; grep -E '^(FAIL|PASS|SIGNOFF)' $(BUILD_DIR)/signoff/$(1).log \
  | sed 's/^/$(1): /'; exit $$status

.PHONY: signoff signoff-frozen signoff-eco signoff-partition-run signoff-top-run signoff-partition-eco-run signoff-top-eco-run own-checks
ifeq ($(RELEASE),1.0.1)
signoff:
	@status=0; $(MAKE) final-partition final-top eco-top || status=1; \
	$(MAKE) -j 2 -k signoff-frozen signoff-eco || status=1; \
	$(MAKE) -k own-checks || status=1; exit $$status
else ifeq ($(RELEASE),1.2)
signoff:
	@status=0; $(MAKE) start-layout || status=1; \
	$(MAKE) final-partition final-top || status=1; \
	$(MAKE) -k signoff-top-run || status=1; \
	$(MAKE) -k own-checks || status=1; exit $$status
else
signoff:
	@status=0; $(MAKE) final-partition final-top || status=1; \
	$(MAKE) -k signoff-top-run || status=1; \
	$(MAKE) -k own-checks || status=1; exit $$status
endif

signoff-frozen: signoff-top-run
signoff-eco: signoff-top-eco-run

signoff-partition-run:
	@mkdir -p $(BUILD_DIR)/signoff
	@$(call signoff_run,$(PART_CONFIG))

signoff-top-run: signoff-partition-run
	@$(call signoff_run,$(TOP_CONFIG))

signoff-partition-eco-run:
	@mkdir -p $(BUILD_DIR)/signoff
	@$(call signoff_run,$(PARTITION)_eco)

signoff-top-eco-run: signoff-partition-eco-run
	@$(call signoff_run,$(TOP)_eco)

ifeq ($(RELEASE),1.2)
# Release 1.2 keeps release 1.1's floorplan, placement and chains, so their
# checks run on release 1.1's build, and the shift runs on the changed
# partition's routed netlist at both levels.
OWN_CHECKS := start-floorplan-checks check-start-rebuilt check-eco-budget-r12 spare-use check-masks equiv-r12 check-top-unchanged scan-partition-final scan-top-final \
  reset-check reset-check-two-state flat-timing report-clocks slvt-share check-targets hold-buffers
else
OWN_CHECKS := check-partition-floorplan check-top-floorplan scan-partition scan-top reset-check flat-timing \
  report-clocks slvt-share check-targets reset-check-two-state
endif
ifeq ($(RELEASE),1.0.1)
OWN_CHECKS += flat-timing-eco check-eco-budget
else ifeq ($(RELEASE),1.1)
OWN_CHECKS += scan-partition-final hold-buffers
else ifneq ($(filter 1.3 1.3.1,$(RELEASE)),)
OWN_CHECKS += scan-partition-final hold-buffers path-classes top-classes
endif
own-checks: $(OWN_CHECKS)

.PHONY: start-floorplan-checks check-eco-budget-r12 spare-use scan-top-final check-top-unchanged
# The top's own layout is release 1.1's, byte for byte. Sign-off's frozen
# check refuses a start equal to the final layout, so this stands in.
check-top-unchanged: $(TOP_FINAL)/$(TOP).odb
	@status=0; for name in $(TOP).def $(TOP).v; do \
	  if cmp -s $(START_TOP_FINAL)/$$name $(TOP_FINAL)/$$name; then echo "pass top-unchanged: $$name equals release 1.1's"; \
	  else echo "FAIL top-unchanged: $(TOP_FINAL)/$$name differs from $(START_TOP_FINAL)/$$name"; status=1; fi; \
	done; exit $$status

start-floorplan-checks:
	$(MAKE) RELEASE=1.1 BUILD_DIR=$(START_BUILD_DIR) check-partition-floorplan check-top-floorplan

# Cells added, removed, resized or moved, and cells whose pins changed nets,
# against 3% of release 1.1's partition.
check-eco-budget-r12:
	$(PYTHON) flow/check_eco_budget.py --report $(BUILD_DIR)/signoff/$(PART_CONFIG)/report.json \
	  --frozen-netlist $(START_BUILD_DIR)/$(PARTITION)/final/$(PARTITION).v --final-netlist $(PART_FINAL)/$(PARTITION).v

spare-use: $(PART_FINAL)/$(PARTITION).odb
	$(PYTHON) flow/eco/spares.py --start $(START_BUILD_DIR)/$(PARTITION)/final/$(PARTITION).v --final $(PART_FINAL)/$(PARTITION).v

scan-top-final: $(PART_FINAL)/$(PARTITION).odb $(TOP_FINAL)/$(TOP).odb $(BUILD_DIR)/cell_models/asap7_slow.v
	GATE_SIM='$(GATE_SIM)' PYTHON='$(PYTHON)' BUILD_DIR='$(BUILD_DIR)' SCAN_RUN=top_final \
	  PARTITION_NETLIST=$(PART_FINAL)/$(PARTITION).v TOP_NETLIST=$(TOP_FINAL)/$(TOP).v bash tests/scan/run.sh top

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	bash tests/checks.sh
