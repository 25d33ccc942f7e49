# layer-by-layer comparison of the ECO 2 top's GDS against release 1.3's
# The ECO rewires placed spares in signal metal only, so M2 to M7 and V1 to V6 may change, with their pin and
# label datatypes. M1, V0 and every layer below them hold the placed cells, and M8, M9 and V8 carry the power grid,
# so none of them may change. V7 may not change either, because the router is held to M2 to M7 and a V7 cut
# only joins M7 to the power grid on M8.
GDS_DIFF_BEFORE := $(BUILD)/rce_top_1ghz/final.gds
GDS_DIFF_AFTER := $(BUILD)/rce_top_1ghz_eco2/final.gds
GDS_DIFF_OUT := $(BUILD)/rce_top_1ghz_eco2/checks/gds_diff
GDS_DIFF_ALLOW := $(foreach n,2 3 4 5 6 7,M$(n) M$(n).PIN M$(n).LABEL) $(foreach n,1 2 3 4 5 6,V$(n) V$(n).PIN)

# $(1): before, $(2): after, $(3): report
gds_diff = python3 scripts/gds_layer_diff.py --platform $(PLATFORM_DIR) --before $(1) --after $(2) \
  $(addprefix --allow ,$(GDS_DIFF_ALLOW)) --report $(3)

eco2-gds-diff:
	@mkdir -p $(GDS_DIFF_OUT)
	$(call gds_diff,$(GDS_DIFF_BEFORE),$(GDS_DIFF_AFTER),$(GDS_DIFF_OUT)/report.txt)

# the check must fail on a buffer moved by one site and on a shape added on M8, and pass a shape added on M3,
# each in a copy of the before file
# The shapes are 1 um squares at the die's lower left corner, where the 1.3 top has no metal. 30/0 and 80/0 are
# M3 and M8 in the kit's map, and 0.054 um is the width of its placement site.
GDS_DIFF_SELFTEST := $(GDS_DIFF_OUT)/selftest

gds_diff_moved = python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
  buffer = next(inst for inst in layout.top_cell().each_inst() if inst.cell.name.startswith("BUF")); \
  buffer.transform(db.Trans(round(0.054 / layout.dbu), 0)); layout.write(sys.argv[2])' $(GDS_DIFF_BEFORE) $(1)

gds_diff_shape = python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
  top = layout.top_cell(); corner = top.bbox().p1; side = round(1 / layout.dbu); \
  top.shapes(layout.layer(int(sys.argv[3]), 0)).insert(db.Box(corner, corner + db.Vector(side, side))); \
  layout.write(sys.argv[2])' $(GDS_DIFF_BEFORE) $(1) $(2)

# $(1): copy, $(2): exit status, $(3): report line, $(4): layers it must name
gds_diff_expect = $(call gds_diff,$(GDS_DIFF_BEFORE),$(1),$(1:.gds=.txt)) > /dev/null; status=$$?; \
  if [ $$status -ne $(2) ]; then echo "gds_layer_diff.py exited $$status on $(1), not $(2)"; exit 1; fi; \
  for layer in $(4); do grep -Eq "^$(3): (.* )?$$layer( |$$)" $(1:.gds=.txt) \
    || { echo "$(1:.gds=.txt) does not give $$layer in its $(3)"; exit 1; }; done

eco2-gds-diff-selftest:
	@rm -rf $(GDS_DIFF_SELFTEST) && mkdir -p $(GDS_DIFF_SELFTEST)
	@$(call gds_diff_moved,$(GDS_DIFF_SELFTEST)/moved.gds)
	@$(call gds_diff_shape,$(GDS_DIFF_SELFTEST)/m8.gds,80)
	@$(call gds_diff_shape,$(GDS_DIFF_SELFTEST)/m3.gds,30)
	@ln -s $(abspath $(GDS_DIFF_BEFORE)) $(GDS_DIFF_SELFTEST)/same.gds
	@$(call gds_diff_expect,$(GDS_DIFF_SELFTEST)/same.gds,0,changed layers,none)
	@$(call gds_diff_expect,$(GDS_DIFF_SELFTEST)/moved.gds,1,failing layers,GATE ACTIVE V0 M1)
	@$(call gds_diff_expect,$(GDS_DIFF_SELFTEST)/m8.gds,1,failing layers,M8)
	@$(call gds_diff_expect,$(GDS_DIFF_SELFTEST)/m3.gds,0,changed layers,M3)
	@$(call gds_diff_expect,$(GDS_DIFF_SELFTEST)/missing.gds,2,result,ERROR)
	@echo "gds_layer_diff.py fails a moved buffer and an M8 shape, passes an M3 shape and the file itself, stops on a missing file"

.PHONY: eco2-gds-diff eco2-gds-diff-selftest
