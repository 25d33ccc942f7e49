# hand-off set of both levels, listed in a manifest
# The top is made by a second make, which finds the routed slice's views and reads them rather than stand-ins.
HANDOFF := $(BUILD)/handoff

# spare lists of both levels (slice folder, top folder, list folder), each from the level's final layout; a level
# without spares gets none
handoff_spares = python3 scripts/check_floorplan.py --level rce_slice --def $(1)/final.def $(FLOORPLAN_LEFS) \
    --lef '$(PLATFORM_DIR)/lef/fakeregfile_*.lef' --spare-list $(3)/rce_slice_spares.tsv && \
  python3 scripts/check_floorplan.py --level rce_top --def $(2)/final.def $(FLOORPLAN_LEFS) --lef $(1)/rce_slice.lef \
    --spare-list $(3)/rce_top_spares.tsv

handoff:
	$(MAKE) --no-print-directory slice-gds slice-views
	$(MAKE) --no-print-directory top-gds top-views
	@mkdir -p $(HANDOFF)
	$(call handoff_spares,$(SLICE_BUILD),$(TOP_BUILD),$(HANDOFF))
	python3 scripts/handoff_manifest.py --build $(BUILD) --slice-folder $(SLICE_BUILD) --top-folder $(TOP_BUILD) \
	  --output $(HANDOFF)/manifest.tsv

# the manifest must refuse a set with a missing file, an empty one, and a level with spares whose list is
# missing or stale
HANDOFF_SELFTEST := $(HANDOFF)/selftest

handoff-selftest:
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	@python3 scripts/handoff_manifest.py --build $(HANDOFF_SELFTEST)/build --list | grep "^$(HANDOFF_SELFTEST)/" \
	  | while read path; do mkdir -p $$(dirname $$path) && echo stand-in > $$path; done
	@rm $(HANDOFF_SELFTEST)/build/rce_top/final.gds
	@: > $(HANDOFF_SELFTEST)/build/rce_slice/rce_slice_fast.spef
	@printf 'COMPONENTS 2 ;\n- spare_c00_inv_0 INVx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n- spare_c00_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;\nEND COMPONENTS\n' \
	  > $(HANDOFF_SELFTEST)/build/rce_top/final.def
	@if python3 scripts/handoff_manifest.py --build $(HANDOFF_SELFTEST)/build --output $(HANDOFF_SELFTEST)/manifest.tsv \
	    > $(HANDOFF_SELFTEST)/log 2>&1; then echo "handoff_manifest.py passed an incomplete set"; exit 1; fi
	@grep -qx "missing: $(HANDOFF_SELFTEST)/build/rce_top/final.gds" $(HANDOFF_SELFTEST)/log
	@grep -qx "empty: $(HANDOFF_SELFTEST)/build/rce_slice/rce_slice_fast.spef" $(HANDOFF_SELFTEST)/log
	@grep -qx "missing: $(HANDOFF_SELFTEST)/rce_top_spares.tsv" $(HANDOFF_SELFTEST)/log
	@if grep -q "rce_slice_spares" $(HANDOFF_SELFTEST)/log; then echo "handoff_manifest.py asked for a spare list of a slice without spares"; exit 1; fi
	@test ! -e $(HANDOFF_SELFTEST)/manifest.tsv
	@echo "handoff_manifest.py refuses a set with a missing file, an empty file and a level with spares but no spare list"
	@echo stand-in > $(HANDOFF_SELFTEST)/build/rce_top/final.gds
	@echo stand-in > $(HANDOFF_SELFTEST)/build/rce_slice/rce_slice_fast.spef
	@printf 'name\tcell\nspare_c00_inv_0\tINVx2_ASAP7_75t_R\n' > $(HANDOFF_SELFTEST)/rce_top_spares.tsv
	@if python3 scripts/handoff_manifest.py --build $(HANDOFF_SELFTEST)/build --output $(HANDOFF_SELFTEST)/manifest.tsv \
	    > $(HANDOFF_SELFTEST)/log 2>&1; then echo "handoff_manifest.py passed a stale spare list"; exit 1; fi
	@grep -q "^stale: $(HANDOFF_SELFTEST)/rce_top_spares.tsv does not list the 2 spares" $(HANDOFF_SELFTEST)/log
	@printf 'spare_c00_tie_0\tTIELOx1_ASAP7_75t_R\n' >> $(HANDOFF_SELFTEST)/rce_top_spares.tsv
	@python3 scripts/handoff_manifest.py --build $(HANDOFF_SELFTEST)/build --output $(HANDOFF_SELFTEST)/manifest.tsv > $(HANDOFF_SELFTEST)/log
	@awk -F '\t' '$$1 == "rce_top" && $$2 == "spares" { found = 1 } END { exit !found }' $(HANDOFF_SELFTEST)/manifest.tsv
	@echo "handoff_manifest.py refuses a stale spare list and lists a current one"

# GDS written twice from the same layout must match byte for byte
# The second write waits a second, so that a time stamp left in the file would differ.
GDS_REPEAT := $(HANDOFF)/repeat
GDS_LEVELS := rce_slice rce_top

gds-repeat:
	$(MAKE) --no-print-directory slice-gds top-gds
	@rm -rf $(GDS_REPEAT) && mkdir -p $(GDS_REPEAT)
	@for level in $(GDS_LEVELS); do cp $(BUILD)/$$level/final.gds $(GDS_REPEAT)/$$level.gds && rm $(BUILD)/$$level/final.gds; done
	@sleep 1
	$(MAKE) --no-print-directory slice-gds top-gds
	@failed=0; for level in $(GDS_LEVELS); do \
	  if cmp $(GDS_REPEAT)/$$level.gds $(BUILD)/$$level/final.gds; then echo "$$level: GDS identical on rewrite"; \
	  else echo "$$level: GDS differs on rewrite"; failed=1; fi; done; exit $$failed

# the check must fail on GDS written with time stamps; the stamped files are then written afresh
gds-repeat-selftest:
	@mkdir -p $(HANDOFF)
	@for level in $(GDS_LEVELS); do rm -f $(BUILD)/$$level/final.gds; done
	@if GDS_TIMESTAMPS=1 $(MAKE) --no-print-directory gds-repeat > $(HANDOFF)/gds_repeat_selftest.log 2>&1; then \
	  echo "gds-repeat passed GDS written with time stamps"; exit 1; fi
	@for level in $(GDS_LEVELS); do grep -q "^$$level: GDS differs on rewrite" $(HANDOFF)/gds_repeat_selftest.log \
	  || { echo "gds-repeat did not report $$level's time stamps"; exit 1; }; done
	@for level in $(GDS_LEVELS); do rm -f $(BUILD)/$$level/final.gds; done
	$(MAKE) --no-print-directory slice-gds top-gds
	@echo "gds-repeat fails GDS written with time stamps at both levels"

# the top's merge must refuse a slice cell that differs from the kit's and a register file without a layout
GDS_SELFTEST := $(HANDOFF)/gds_selftest

gds-merge-selftest:
	$(MAKE) --no-print-directory slice-gds top-gds
	@rm -rf $(GDS_SELFTEST) && mkdir -p $(GDS_SELFTEST)
	@python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell("TAPCELL_ASAP7_75t_R").shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 72, 72)); layout.write(sys.argv[2])' \
	  $(SLICE_GDS) $(GDS_SELFTEST)/slice_tampered.gds
	@if $(call top_gds,$(GDS_SELFTEST)/tampered.gds,$(GDS_SELFTEST)/slice_tampered.gds,$(SLICE_MACROS)) \
	    > $(GDS_SELFTEST)/tampered.log 2>&1; then echo "gds.py merged a slice with a changed tap cell"; exit 1; fi
	@grep -q "^error: 1 cells differ .*TAPCELL_ASAP7_75t_R" $(GDS_SELFTEST)/tampered.log
	@if $(call top_gds,$(GDS_SELFTEST)/unlisted.gds,$(SLICE_GDS),) \
	    > $(GDS_SELFTEST)/unlisted.log 2>&1; then echo "gds.py passed register files without a layout"; exit 1; fi
	@grep -q "^error: 3 cells have no layout, .*fakeregfile_128x64" $(GDS_SELFTEST)/unlisted.log
	@echo "gds.py refuses a changed slice cell and register files that are not listed as empty"

.PHONY: handoff handoff-selftest gds-repeat gds-repeat-selftest gds-merge-selftest
