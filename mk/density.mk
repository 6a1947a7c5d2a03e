# DENSITY AND FILL OF RELEASE 1.3
# The sign-off's own density rules run on the filled GDS of release 1.3 from a build copy of its configuration,
# which turns them on under a name of its own, as drc-extra does for the extra rules. The kit's density deck, the
# timing with fill and the fill script's region mode run in the second build of the patched copy.
SPARE_DENSITY_CONFIG := $(BUILD)/fretwork_spares_density.toml

.PHONY: spare-density spare-fill-density spare-fill-timing spare-fill-tests

spare-density: spares
	sed -e '/^\[decks\]$$/a density = true' -e 's/^name = "fretwork-spares"$$/name = "fretwork-spares-density"/' \
	  signoff/fretwork_spares.toml > $(SPARE_DENSITY_CONFIG)
	grep -q '^density = true$$' $(SPARE_DENSITY_CONFIG)
	grep -q '^name = "fretwork-spares-density"$$' $(SPARE_DENSITY_CONFIG)
	signoff run $(SPARE_DENSITY_CONFIG) --only drc --out $(BUILD)/signoff/spare_density

spare-fill-density: spares
	$(SPARE_MAKE) fill-density

spare-fill-timing: spares
	$(SPARE_MAKE) fill-timing

# The region mode shown on the design, and the bad inputs of the fill spacing, the density verdict and the timing
# with fill.
spare-fill-tests: spares
	$(SPARE_MAKE) test-fill-region test-fill-space test-fill-density test-fill-timing
