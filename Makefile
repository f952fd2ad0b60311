# ============================================================================
# Makefile : Ebro-GDM build, checks and sign-off
# ============================================================================

SHELL := /bin/bash

THREADS ?= 4
SIGNOFF ?= signoff

# ============================================================================
# Speed grades
# ============================================================================
# The release runs clk at 115.2 MHz. SPEED_GRADE=125 signs off the same
# layouts at 125 MHz, with the grade's configurations and folders. The
# constraints read the grade's period from CLK_PERIOD_NS, which synthesis
# and the layout flow must never see.
SPEED_GRADE      ?=
GRADE_PERIOD_125 := 8.000
GRADE_SUFFIX     := $(if $(SPEED_GRADE),_$(SPEED_GRADE))
GRADE_PERIOD     := $(GRADE_PERIOD_$(SPEED_GRADE))
unexport CLK_PERIOD_NS

ifneq ($(SPEED_GRADE),)
ifeq ($(GRADE_PERIOD),)
$(error SPEED_GRADE=$(SPEED_GRADE) is no speed grade; the grade is 125)
endif
endif

# Power at the slow corner (1.08 V, 125 C) of each level, for the joined
# supply grid, which takes the larger of each instance's two currents
POWER_SLOW_CORE := build/signoff-power-slow-gdm_core$(GRADE_SUFFIX)
POWER_SLOW_TOP  := build/signoff-power-slow-ebro_gdm$(GRADE_SUFFIX)

.DEFAULT_GOAL := help

# ============================================================================
# Design descriptions
# ============================================================================
CORE_DESIGN := designs/gdm_core.json
TOP_DESIGN  := design.json

# design_words FILE, KEY: the entries of a list, or NAME=VALUE of a map
design_words = $(shell python3 -c 'import json, sys; \
  value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; \
  print(" ".join(value if isinstance(value, list) else [f"{k}={v}" for k, v in value.items()]))' \
  $(1) $(2) 2>/dev/null)

CORE_RTL     := $(call design_words,$(CORE_DESIGN),files)
CORE_DEFINES := $(call design_words,$(CORE_DESIGN),defines)
TOP_RTL      := $(call design_words,$(TOP_DESIGN),files)
TOP_DEFINES  := $(call design_words,$(TOP_DESIGN),defines)

# Base layers of a metal-only change of the top level (TOP_LAYOUT = metal):
# the design description of the release that the change is made on
TOP_BASE_DESIGN ?= $(TOP_DESIGN)
TOP_BASE_RTL    := $(call design_words,$(TOP_BASE_DESIGN),files)

# ============================================================================
# Content stamps
# ============================================================================
# A stage depends on a stamp that holds the hash of its inputs' content and
# of its settings. The stamp is rewritten only when that hash changes, so a
# stage is redone on a change of content and never on a change of date.
# content_stamp FILES, WORDS
define content_stamp
@mkdir -p $(@D)
@set -eo pipefail; \
  sum=$$({ cat $(1) && printf '%s\n' '$(strip $(2))'; } | sha256sum | cut -d' ' -f1); \
  if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Python packages
# ============================================================================
PYTHON_REQUIREMENTS ?= requirements.txt

.PHONY: deps python-check
deps:
	python3 -m pip install --quiet -r $(PYTHON_REQUIREMENTS)

python-check:
	@python3 scripts/check_python.py $(PYTHON_REQUIREMENTS)

# ============================================================================
# Stages
# ============================================================================
# The flow's include comes first, so that its settings (such as the
# database for the early sign-off) hold in the rules of the tools' include.
-include flow/flow.mk
include tools/tools.mk
include tools/checks.mk
include tools/sim.mk
include flow/handoff.mk
include flow/masks.mk
include flow/proofs.mk

.PHONY: synth synth-gdm_core synth-ebro_gdm
synth: synth-gdm_core synth-ebro_gdm
synth-gdm_core: build/gdm_core/synth/gdm_core.v
synth-ebro_gdm: build/ebro_gdm/synth/ebro_gdm.v

.PHONY: equiv equiv-gdm_core equiv-ebro_gdm
equiv: equiv-gdm_core equiv-ebro_gdm

.PHONY: early
early: early-gdm_core early-ebro_gdm

# ============================================================================
# Testbench
# ============================================================================
.PHONY: bench
bench:
	$(SIGNOFF) run signoff/gdm_core.toml --only design,bench --out build/signoff-bench-gdm_core -j $(THREADS)
	$(SIGNOFF) run signoff/ebro_gdm.toml --only design,bench --out build/signoff-bench-ebro_gdm -j $(THREADS)

# ============================================================================
# Continuous integration
# ============================================================================
.PHONY: ci
ci:
	bash scripts/ci_steps.sh

# ============================================================================
# Sign-off
# ============================================================================
# The partition first, since the top reads its views and its verdict. The
# flow's make include adds the layouts of both levels to SIGNOFF_BUILD.
# SIGNOFF_FLAGS passes --record or --release to both runs. With
# SPEED_GRADE=125 the grade's configurations run, and the own checks and
# test proofs take its period. The grade's mask check compares its GDS with
# the one that the release's run checked, so make signoff comes first. The
# mutant proofs do not depend on the clock and run with the release.
SIGNOFF_FLAGS ?=

# The package check is the only prerequisite, so that it runs before any
# layout under make -j as well. The layouts follow in a make of their own.
.PHONY: signoff signoff-layouts signoff-grades power-slow
signoff: python-check
	$(MAKE) --no-print-directory signoff-layouts
	$(SIGNOFF) run signoff/gdm_core$(GRADE_SUFFIX).toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/ebro_gdm$(GRADE_SUFFIX).toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory power-slow
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory test-proofs
	$(if $(SPEED_GRADE),,$(MAKE) --no-print-directory mutant-proofs)

# Both speed grades, the release first
signoff-grades:
	$(MAKE) --no-print-directory signoff SPEED_GRADE=
	$(MAKE) --no-print-directory signoff SPEED_GRADE=125

# The top level's run gives its own cells and SRAMs; the partitions' power
# at this corner is the partition's run, four times
power-slow:
	$(SIGNOFF) run signoff/gdm_core$(GRADE_SUFFIX)_power_slow.toml --only power --out $(POWER_SLOW_CORE) -j $(THREADS)
	$(SIGNOFF) run signoff/ebro_gdm$(GRADE_SUFFIX)_power_slow.toml --only power --out $(POWER_SLOW_TOP) -j $(THREADS) \
	  -D core_report=$(POWER_SLOW_CORE)/report.json

signoff-layouts: $(SIGNOFF_BUILD)

own-checks test-proofs: python-check

# ============================================================================
# Timing excerpts
# ============================================================================
# The worst paths of each level's sign-off run for the release records, and
# the shortest clk period of the release runs, projected from their setup
# reports. Both scripts must reject faulty copies of a run first.
.PHONY: timing-excerpts
timing-excerpts:
	python3 tests/cases/timing_excerpt_case.py build/signoff/ebro_gdm build/timing-excerpts/cases
	python3 scripts/worst_paths.py build/signoff/gdm_core$(GRADE_SUFFIX) -o runs/paths-gdm_core$(GRADE_SUFFIX).rst
	python3 scripts/worst_paths.py build/signoff/ebro_gdm$(GRADE_SUFFIX) -o runs/paths-ebro_gdm$(GRADE_SUFFIX).rst
	$(if $(SPEED_GRADE),,python3 scripts/fmax.py build/signoff/gdm_core build/signoff/ebro_gdm \
	  --target $(GRADE_PERIOD_125) -o runs/fmax.rst)

# ============================================================================
# Antenna probe
# ============================================================================
# The kit's antenna deck, made stricter, on both levels' final GDS
# (scripts/antenna_probe.py). It is no part of the sign-off: the sign-off's
# DRC runs the kit's antenna rules, and this probe looks for the nets that
# cross a partition's edge, whose abstract has no antenna values. The bad
# case must be marked. It takes about 5 min (partition) and 13 min (top
# level) on four threads.
PROBE_DIR ?= build/antenna-probe

.PHONY: antenna-probe antenna-probe-bad
antenna-probe: antenna-probe-bad
	python3 scripts/antenna_probe.py build/gdm_core/final/gdm_core.gds gdm_core \
	  --work $(PROBE_DIR)/gdm_core --threads $(THREADS)
	python3 scripts/antenna_probe.py build/ebro_gdm/final/ebro_gdm.gds ebro_gdm \
	  --work $(PROBE_DIR)/ebro_gdm --threads $(THREADS)

antenna-probe-bad:
	python3 scripts/antenna_probe.py --bad --work $(PROBE_DIR)/bad --threads 2

# ============================================================================
# The kit's SRAMs in the merged GDS
# ============================================================================
# A trace, no part of the sign-off. Run without the partition's signed-off
# run in build/signoff, the top level's DRC with the kit's extra rules
# checks the partitions' GDS whole, with the kit's SRAMs inside them, and
# marks the off-grid Metal1 pins of the kit's SRAM layout (run
# drc-ebro_gdm-2): the SRAM cells of the merged GDS hold the kit's shapes,
# and every marker of that rule lies inside them. Run after 'signoff run
# signoff/ebro_gdm_drc.toml --only drc --out $(DRC_EXTRA_OUT)' in such a
# build folder. The bad cases must fail.
PYTHON_EXE    ?= python3
KIT_SRAM_GDS  := $(foreach sram,512x64 256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_$(sram)_c2_bm_bist.gds)
DRC_EXTRA_OUT ?= build/signoff-drc-extra-ebro_gdm
KIT_MACRO_RULE = metal1_pin_Offgrid

.PHONY: kit-macros kit-macros-bad
kit-macros: kit-macros-bad
	$(PYTHON_EXE) scripts/kit_macros.py build/ebro_gdm/final/ebro_gdm.gds --kit-gds $(KIT_SRAM_GDS) \
	  --markers $(DRC_EXTRA_OUT)/drc/back.lyrdb --rule $(KIT_MACRO_RULE)

kit-macros-bad:
	@mkdir -p build/kit-macros
	$(PYTHON_EXE) scripts/kit_macros_bad.py $(lastword $(KIT_SRAM_GDS)) build/kit-macros/bad
	@if $(PYTHON_EXE) scripts/kit_macros.py build/kit-macros/bad/altered.gds \
	    --kit-gds $(lastword $(KIT_SRAM_GDS)); then echo "kit-macros-bad: altered SRAM passed"; exit 1; fi
	@if $(PYTHON_EXE) scripts/kit_macros.py build/kit-macros/bad/wrapped.gds \
	    --kit-gds $(lastword $(KIT_SRAM_GDS)) --markers build/kit-macros/bad/outside.lyrdb \
	    --rule $(KIT_MACRO_RULE); then echo "kit-macros-bad: marker outside passed"; exit 1; fi
	@echo "kit-macros-bad: both bad cases failed as expected"

# ============================================================================
# Minimum-area markers at the partitions' edges
# ============================================================================
# A trace, no part of the sign-off. The top level's DRC with the kit's
# extra rules, run after the partition's own sign-off, takes the partitions
# as black boxes and keeps their metal near the top level's shapes; the
# deck's report then holds minimum-area markers on kept pieces, which the
# sign-off counts as the black boxes' own. Every such marker of Metal2 to
# Metal5 must lie inside a partition and be a piece of a shape of the
# merged GDS that meets the rule's area. Run after 'signoff run
# signoff/ebro_gdm_drc.toml --only drc --out $(DRC_BOXED_OUT)' with the
# partition's signed-off run in build/signoff. The good case must pass and
# the bad cases must fail.
DRC_BOXED_OUT ?= build/signoff-drc-extra3-ebro_gdm
EDGE_RULES     = --rule M2.d=10/0 --rule M3.d=30/0 --rule M4.d=50/0 --rule M5.d=67/0

# The extra rules' deck as the run's command line names it, where the run
# left no copy of it in its folder
EDGE_DECK = $(shell sed -n 's/.* -r \([^ ]*\.drc\) .*/\1/p' $(DRC_BOXED_OUT)/drc/extra.log.cmd 2>/dev/null)

.PHONY: edge-shapes edge-shapes-bad
edge-shapes: edge-shapes-bad
	$(PYTHON_EXE) scripts/edge_shapes.py build/ebro_gdm/final/ebro_gdm.gds --partition gdm_core \
	  --markers $(or $(wildcard $(DRC_BOXED_OUT)/drc/*.lyrdb),$(DRC_BOXED_OUT)/drc/no-report.lyrdb) \
	  --decks $(or $(wildcard $(DRC_BOXED_OUT)/drc/extra*.drc) $(EDGE_DECK),$(DRC_BOXED_OUT)/drc/no-deck.drc) $(EDGE_RULES)

edge-shapes-bad:
	@rm -rf build/edge-shapes/bad
	$(PYTHON_EXE) scripts/edge_shapes_bad.py build/edge-shapes/bad
	$(PYTHON_EXE) scripts/edge_shapes.py build/edge-shapes/bad/layout.gds --partition part \
	  --markers build/edge-shapes/bad/good.lyrdb --decks build/edge-shapes/bad/deck.drc --rule M2.d=10/0
	@for case in small outside; do \
	  if $(PYTHON_EXE) scripts/edge_shapes.py build/edge-shapes/bad/layout.gds --partition part \
	      --markers build/edge-shapes/bad/$$case.lyrdb --decks build/edge-shapes/bad/deck.drc \
	      --rule M2.d=10/0; then echo "edge-shapes-bad: $$case passed"; exit 1; fi; \
	done
	@echo "edge-shapes-bad: the good case passed, both bad cases failed as expected"

# ============================================================================
# Mutant proofs
# ============================================================================
# Survivors of the sign-off's mutant draw that change nothing at the ports
# under the rules of the Ebro-GDM design specification, section 10.3.
# formal/mutants.sh writes a copy of each module with its mutant. Each proof
# must pass, the reachability case of the reference store must reach an odd
# bin, and each bad case, which drops the rule or asks for more, must fail,
# as must the frame buffer's reach case, which asks for no difference with
# the stream output idle.
# The proof with the BIST sequencer takes 4 to 8 min, the others less than
# 1 min each.
FORMAL_DIR    := build/formal
MUTANT_PROOFS := regs_request ref_held mbist_second mbist_done cfg_read_issued frame_idle

.PHONY: mutant-proofs mutant-proofs-bad formal-mutants
formal-mutants:
	formal/mutants.sh $(FORMAL_DIR)/mutants

mutant-proofs: mutant-proofs-bad mutant-proof-reg-port rtl-equivalence change-gate-proofs
	cd formal && sby -f -d ../$(FORMAL_DIR)/ref_held_reach ref_held.sby reach > /dev/null
	grep -q '^PASS' $(FORMAL_DIR)/ref_held_reach/status
	cd formal && sby -f -d ../$(FORMAL_DIR)/cfg_read_issued_reach cfg_read_issued.sby reach > /dev/null
	grep -q '^PASS' $(FORMAL_DIR)/cfg_read_issued_reach/status
	@for proof in $(MUTANT_PROOFS); do \
	  echo "mutant proof $$proof"; \
	  (cd formal && sby -f -d ../$(FORMAL_DIR)/$${proof}_proof $$proof.sby proof > /dev/null); \
	  if ! grep -q '^PASS' $(FORMAL_DIR)/$${proof}_proof/status; then \
	    echo "mutant-proofs: $$proof did not pass, see $(FORMAL_DIR)/$${proof}_proof/logfile.txt"; exit 1; \
	  fi; \
	done
	@echo "mutant-proofs: $(words $(MUTANT_PROOFS)) proofs passed"

mutant-proofs-bad: formal-mutants mutant-proof-reg-port-bad
	@for proof in $(MUTANT_PROOFS); do \
	  (cd formal && sby -f -d ../$(FORMAL_DIR)/$${proof}_bad $$proof.sby bad > /dev/null); \
	  if ! grep -q '^FAIL' $(FORMAL_DIR)/$${proof}_bad/status; then \
	    echo "mutant-proofs-bad: $$proof without its rule did not fail"; exit 1; \
	  fi; \
	done
	(cd formal && sby -f -d ../$(FORMAL_DIR)/frame_idle_reach frame_idle.sby reach > /dev/null); \
	  grep -q '^FAIL' $(FORMAL_DIR)/frame_idle_reach/status || \
	  { echo "mutant-proofs-bad: frame_idle reached no difference with the stream output idle"; exit 1; }
	@echo "mutant-proofs-bad: every bad case failed as expected"

# ============================================================================
# Help
# ============================================================================
.PHONY: help
help:
	@echo "make deps             the pinned Python packages of requirements.txt"
	@echo "make synth            synthesis of both levels (synth-gdm_core, synth-ebro_gdm)"
	@echo "make synth-cordic     the partition at 10, 12 and 14 CORDIC iterations"
	@echo "make equiv            equivalence of both synthesized netlists with the RTL"
	@echo "make equiv-netlist NETLIST=path [LEVEL=gdm_core]"
	@echo "                      equivalence of any netlist of a level with the RTL"
	@echo "make early            early sign-off of the constraints of both levels"
	@echo "make bench            the testbench runs of both levels"
	@echo "make bench-cordic10   the handover test on the RTL at 10 CORDIC iterations (BENCH_ITERATIONS)"
	@echo "make ci               the checks of every landing (the README's test command)"
	@echo "make antenna-probe    the stricter antenna deck on both final GDS (not sign-off)"
	@echo "make kit-macros       the kit's SRAMs of the merged GDS against the kit, after the extra DRC"
	@echo "make edge-shapes      minimum-area markers at the partitions' edges against the merged GDS"
	@echo "make signoff          layouts and the whole sign-off of both levels, then own-checks"
	@echo "                      (SPEED_GRADE=125: the 125 MHz grade, after the release's)"
	@echo "make signoff-grades   make signoff at 115.2 MHz, then in the 125 MHz grade"
	@echo "make power-slow       both levels' power at the slow corner (SPEED_GRADE as above)"
	@echo "make own-checks       flat timing, clock tree and rule, current density, TopMetal2"
	@echo "                      spacing and scan shift of both levels, after the sign-off"
	@echo "make own-checks-cases the same checks on their failing inputs, each of which must fail"
	@echo "make views            the partition abstract and each mode's SDC into views/"
	@echo "make timing-excerpts  worst paths of both runs (and Fmax) into runs/, after the sign-off"
	@echo "make handoff          build/handoff from both sign-off runs, with MANIFEST.tsv"
	@echo "make sdf              delay files of both levels' final layouts at the slow and fast corners"
	@echo "make eco-rehearsal    the metal-only change stage on a scratch copy of the partition"
	@echo "make mutant-proofs    proofs of the mutants that change nothing at the ports, and their bad cases"
	@echo "make rtl-equivalence  the units changed since release 2.0 against their release copies"
	@echo "make change-gate-proofs the configuration registers and survivor gdm_core 91, with bad cases"
	@echo "make mask-compare     the release GDS against release 1.1's base layers, layer by layer"
	@echo "make mask-compare-bad the comparison on a moved cell and an added shape, which must fail"
	@echo "make eco-paths        slack through every net of the metal-only change, on both layouts"
	@echo "make sram-compare     the testbench's SRAM models against the kit's, cycle by cycle"
	@echo "make sram-compare-bad the same on two altered models, each of which must fail"
	@echo "make handoff-cases    the hand-off's own checks on failing inputs"
	@echo "THREADS=$(THREADS) cores for every tool"
