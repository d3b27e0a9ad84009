# Base of the metal-only change: the digests of release 1.4's final layouts

# The digests are generated files kept beside the spare lists, and only metal-base-list
# writes them. They name every instance with its master, place and orientation, fill and
# taps included, so a rebuilt base that moved one cell no longer matches.
METAL_BASE_TILE_DEF := build/dms_tile_spare/final.def
METAL_BASE_TOP_DEF := build/dms_top_spare/final.def
metal_base_file = flow/spare/dms_$(1).base.txt

.PHONY: metal-base-list metal-base-check metal-base-bad

# The released layouts are read as they stand and are not prerequisites, because make would
# otherwise rebuild a base whose stamps changed and write the digest of the rebuild.
metal-base-list:
	python3 scripts/base_digest.py write --level tile --target $@ $(METAL_BASE_TILE_DEF) $(call metal_base_file,tile)
	python3 scripts/base_digest.py write --level top --target $@ $(METAL_BASE_TOP_DEF) $(call metal_base_file,top)

# Check of a base, first in every stage of the change
# $(call metal_base_check,LEVEL,DEF,LOG)
define metal_base_check
@mkdir -p $(dir $(3))
@python3 scripts/base_digest.py check --level $(1) $(2) $(call metal_base_file,$(1)) > $(3) 2>&1 \
  || { tail -n 15 $(3); echo "$@: $(2) is not the released base; see $(3)"; exit 1; }
@tail -n 1 $(3)
endef

METAL_BASE_LOGS := build/metal-base

metal-base-check:
	$(call metal_base_check,tile,$(METAL_BASE_TILE_DEF),$(METAL_BASE_LOGS)/dms_tile.log)
	$(call metal_base_check,top,$(METAL_BASE_TOP_DEF),$(METAL_BASE_LOGS)/dms_top.log)

# Bad bases
# A copy of the released tile through a case of tests/cases, with the count of COMPONENTS set
# to what is left. A count that is off stops the reader before the digest is compared, so a
# removed cell would otherwise fail for the wrong reason.
METAL_BASE_BAD := build/metal-base-bad

# $(call metal_base_bad,CASE,PATTERN)
define metal_base_bad
sed -f tests/cases/$(1).sed $(METAL_BASE_TILE_DEF) > $(METAL_BASE_BAD)/$(1).edited.def
awk 'FNR == NR { if ($$1 == "COMPONENTS" && NF == 3) inside = 1; else if ($$1 == "END" && $$2 == "COMPONENTS") inside = 0; \
  else if (inside && $$1 == "-") count++; next } \
  $$1 == "COMPONENTS" && NF == 3 && $$3 == ";" { $$2 = count } { print }' \
  $(METAL_BASE_BAD)/$(1).edited.def $(METAL_BASE_BAD)/$(1).edited.def > $(METAL_BASE_BAD)/$(1).def
rm $(METAL_BASE_BAD)/$(1).edited.def
@if python3 scripts/base_digest.py check --level tile $(METAL_BASE_BAD)/$(1).def $(call metal_base_file,tile) \
  > $(METAL_BASE_BAD)/$(1).log 2>&1; then echo "$@: the base check passed on $(1)"; exit 1; fi
@grep -E '$(2)' $(METAL_BASE_BAD)/$(1).log \
  || { echo "$@: the base check failed on $(1), but not at its change; see $(METAL_BASE_BAD)/$(1).log"; exit 1; }
@echo "$@: the base check failed on $(1), as it must"
endef

# Bad bases: hold4045 one site east, and one fill cell removed
metal-base-bad:
	@mkdir -p $(METAL_BASE_BAD)
	$(call metal_base_bad,base_cell_moved,: FAIL.* in digest$$)
	$(call metal_base_bad,base_fill_removed,^FAIL fill: )
