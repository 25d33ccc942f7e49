# register-file views for sign-off, with the specification's macro power in place of the kit's placeholders
MACRO_VIEWS := $(BUILD)/macro_views
MACRO_NAMES := fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64

macro-views: $(foreach name,$(MACRO_NAMES),$(MACRO_VIEWS)/$(name).lib)

$(MACRO_VIEWS)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/macro_power_views.py
	@mkdir -p $(MACRO_VIEWS)
	python3 scripts/macro_power_views.py $< $@

# the generator must refuse a view that has no power data to remove
macro-views-selftest: $(MACRO_VIEWS)/fakeregfile_32x46.lib
	@if python3 scripts/macro_power_views.py $< $(MACRO_VIEWS)/selftest.lib > $(MACRO_VIEWS)/selftest.txt 2>&1; then \
	  echo "macro_power_views.py accepted a view without power data"; exit 1; fi
	@grep -q "no internal_power group found" $(MACRO_VIEWS)/selftest.txt
	@echo "macro_power_views.py refuses a view without power data"

.PHONY: macro-views macro-views-selftest
