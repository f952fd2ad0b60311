# ============================================================================
# masks.mk : layer-by-layer comparison of two GDS files of one level
# ============================================================================

# ============================================================================
# Settings
# ============================================================================
# equality: every layer equal, as for a rebuild of a released layout.
# metal-only: only Metal1 to TopMetal2 and Via1 to TopVia2 may differ, as
# for a release that redoes the metal masks alone (TOP_LAYOUT = metal),
# whose layout is held to the base layers that it was made on. A release
# that rebuilds the top level and keeps the partition holds the
# partition's GDS to the one handed off before, which MASK_REFERENCE names.
# A speed grade signs off the release's masks, so its GDS as its sign-off
# checked it must equal the one that the release's sign-off checked.
ifneq ($(SPEED_GRADE),)
MASK_REFERENCE ?= build/signoff/ebro_gdm/drc/checked.gds
MASK_NEW       ?= build/signoff/ebro_gdm$(GRADE_SUFFIX)/drc/checked.gds
MASK_MODE      ?= equality
else ifeq ($(TOP_LAYOUT),metal)
MASK_REFERENCE ?= build/ebro_gdm/base/ebro_gdm.gds
MASK_NEW       ?= build/ebro_gdm/final/ebro_gdm.gds
MASK_MODE      ?= metal-only
else
MASK_NEW       ?= build/gdm_core/final/gdm_core.gds
MASK_TOP       ?= gdm_core
MASK_MODE      ?= equality
endif
MASK_TOP       ?= ebro_gdm
MASK_THREADS   ?= 4
MASK_ENGINE    ?= deep
MASK_OUT       ?= build/masks/$(MASK_MODE)$(GRADE_SUFFIX)
MASK_BAD_OUT   ?= build/masks/bad
MASK_LAYER_MAP ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# mask_compare REFERENCE, NEW, MODE, OUT
mask_compare = $(PYTHON_EXE) scripts/mask_compare.py $(1) $(2) --top $(MASK_TOP) --mode $(3) \
  --layer-map $(MASK_LAYER_MAP) --threads $(MASK_THREADS) --engine $(MASK_ENGINE) --out $(4)

# ============================================================================
# Comparison
# ============================================================================
# The changed layers are listed in $(MASK_OUT)/changed_masks.txt and the
# figures of every layer in $(MASK_OUT)/layers.tsv.
.PHONY: mask-compare mask-compare-bad
mask-compare:
	@test -n "$(MASK_REFERENCE)" || { echo "mask-compare: MASK_REFERENCE names no reference GDS"; exit 1; }
	$(call mask_compare,$(MASK_REFERENCE),$(MASK_NEW),$(MASK_MODE),$(MASK_OUT))

# ============================================================================
# Failing inputs
# ============================================================================
# Exit status 1 is a difference and 2 an error, so a case that is meant to
# fail must end with 1 and name the expected layer.
# expect_fail NAME, MODE, LAYER
define expect_fail
@status=0; $(call mask_compare,$(MASK_REFERENCE),$(MASK_BAD_OUT)/$(1).gds,$(2),$(MASK_BAD_OUT)/$(1)-$(2)) \
  > $(MASK_BAD_OUT)/$(1)-$(2).log || status=$$?; \
  tail -3 $(MASK_BAD_OUT)/$(1)-$(2).log; \
  if [ $$status -ne 1 ]; then echo "mask-compare-bad: $(1) in $(2) mode ended with $$status, not 1"; exit 1; fi; \
  if ! grep -q '^$(3) ' $(MASK_BAD_OUT)/$(1)-$(2)/changed_masks.txt; then \
    echo "mask-compare-bad: $(1) in $(2) mode does not list $(3)"; exit 1; fi
endef

# expect_pass NAME, MODE
define expect_pass
@$(call mask_compare,$(MASK_REFERENCE),$(MASK_BAD_OUT)/$(1).gds,$(2),$(MASK_BAD_OUT)/$(1)-$(2)) \
  > $(MASK_BAD_OUT)/$(1)-$(2).log || { tail -5 $(MASK_BAD_OUT)/$(1)-$(2).log; \
  echo "mask-compare-bad: $(1) in $(2) mode did not pass"; exit 1; }; \
  tail -2 $(MASK_BAD_OUT)/$(1)-$(2).log
endef

mask-compare-bad:
	@rm -rf $(MASK_BAD_OUT)
	$(PYTHON_EXE) scripts/mask_compare_bad.py $(MASK_REFERENCE) $(MASK_TOP) $(MASK_BAD_OUT)
	$(call expect_pass,rewritten,equality)
	$(call expect_fail,moved,metal-only,Activ.drawing)
	$(call expect_fail,metal,equality,Metal2.drawing)
	$(call expect_pass,metal,metal-only)
	@echo "mask-compare-bad: the rewritten copy passed, the moved cell and the added shape failed as expected"
