# register-file views for sign-off, with the specification's macro power in place of the kit's placeholders
MACRO_VIEWS := $(BUILD)/macro_views
MACRO_NAMES := fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64

macro-views: $(foreach name,$(MACRO_NAMES),$(MACRO_VIEWS)/$(name).lib)

# The views are the same at every speed grade and every grade's build shares them, so the grade stays out of
# their stamps; otherwise builds of two grades would rewrite each other's views.
MACRO_STAMPS := $(foreach name,$(MACRO_NAMES),$(MACRO_VIEWS)/$(name).sum)
$(MACRO_STAMPS): GRADE_SETTINGS :=
$(MACRO_STAMPS): $(MACRO_VIEWS)/%.sum: FORCE
	$(call content_stamp,mk/macros.mk $(PLATFORM_DIR)/lib/NLDM/$*.lib scripts/macro_power_views.py)

$(foreach name,$(MACRO_NAMES),$(MACRO_VIEWS)/$(name).lib): $(MACRO_VIEWS)/%.lib: $(MACRO_VIEWS)/%.sum
	python3 scripts/macro_power_views.py $(PLATFORM_DIR)/lib/NLDM/$*.lib $@

# the generator must refuse a view that has no power data to remove
macro-views-selftest: $(MACRO_VIEWS)/fakeregfile_32x46.lib
	@if python3 scripts/macro_power_views.py $< $(MACRO_VIEWS)/selftest.lib > $(MACRO_VIEWS)/selftest.txt 2>&1; then \
	  echo "macro_power_views.py accepted a view without power data"; exit 1; fi
	@grep -q "no internal_power group found" $(MACRO_VIEWS)/selftest.txt
	@echo "macro_power_views.py refuses a view without power data"

.PHONY: macro-views macro-views-selftest
