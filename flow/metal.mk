# Release 1.5: a change of function in metal alone on the spare-cell base
#
# The sources are the base's (1.1 with lp/rtl.patch) with the patches of eco/metal applied
# to a copy. The layouts are the released 1.4 databases changed by stage scripts in
# flow/metal. Nothing here changes a rule or a file of releases 1.0 to 1.4.

METAL_SOURCES := build/metal/sources
METAL_PATCHES := eco/metal/rtl.patch

.PHONY: metal-sources
metal-sources: $(METAL_SOURCES)/applied

build/metal/sources.sha: $(LP_SOURCES)/applied FORCE
	$(call stamp,$(addprefix $(LP_SOURCES)/,$(ECO_COPIED)) $(METAL_PATCHES))

$(METAL_SOURCES)/applied: build/metal/sources.sha
	rm -rf $(METAL_SOURCES) && mkdir -p $(METAL_SOURCES)
	cd $(LP_SOURCES) && cp --parents $(ECO_COPIED) $(abspath $(METAL_SOURCES))/
	for patch in $(METAL_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(METAL_SOURCES) < $$patch; done
	touch $@

METAL_TILE_RTL := $(addprefix $(METAL_SOURCES)/,$(TILE_RTL))
METAL_TOP_RTL := $(addprefix $(METAL_SOURCES)/,$(TOP_RTL))

METAL_TILE := build/dms_tile_metal
METAL_VIEWS := build/dms_tile_metal_views
METAL_TOP := build/dms_top_metal

# ---------------------------------------------------------------------------------------
# The tile
# ---------------------------------------------------------------------------------------

.PHONY: tile-metal-synth

tile-metal-synth: $(METAL_TILE)/synth.v

# The patched RTL through the released synthesis, for its cones, the equivalence checks and
# sign-off
$(METAL_TILE)/synth.sha: $(METAL_SOURCES)/applied FORCE
	$(call stamp,$(METAL_TILE_RTL) $(TILE_SDC) tools/synth.tcl,$(value synthesize))

$(METAL_TILE)/synth.v: $(METAL_TILE)/synth.sha
	rm -rf $(METAL_TILE)/synth_stages
	$(call synthesize,dms_tile,constraints/dms_tile.func.sdc,$(METAL_TILE),rst_n,,$(METAL_TILE_RTL))
