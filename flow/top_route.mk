# top clock tree, routing, ECO, finishing and sign-off
TOP_RESULTS = $(call results,histogram_unit)

.PHONY: route-histogram_unit final-histogram_unit check-floorplan-histogram_unit signoff-histogram_unit

# The tree is balanced and timing repaired at the slow corner alone: with
# both corners in one session a divided clock's latency mixes them, which
# moved clk_h by 48 ps at the slow corner and made false hold misses at the
# fast one. The ECO repairs the routed layout one corner a session.
route-histogram_unit: place-histogram_unit
	$(call top_orfs,cts grt CORNERS=slow)
	$(call top_orfs,route)

# the ECO on the routed database writes the finishing stage's input
final-histogram_unit: route-histogram_unit
	if [ ! $(TOP_RESULTS)/6_1_fill.odb -nt $(TOP_RESULTS)/5_route.odb ]; then \
		$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/histogram_unit/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_slow \
			CORNERS=slow ECO_FROM=5_route ECO_TO=5_4_eco) || exit 1; \
		$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/histogram_unit/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_fast \
			CORNERS=fast ECO_FROM=5_4_eco ECO_TO=6_1_fill) || exit 1; \
		test $(TOP_RESULTS)/6_1_fill.odb -nt $(TOP_RESULTS)/5_route.odb || exit 1; \
	fi
	$(call top_orfs,finish)
	$(call layout_image,$(TOP_RESULTS)/6_final.odb,$(BUILD)/histogram_unit/routed.png)

check-floorplan-histogram_unit:
	openroad -python -exit scripts/check_floorplan.py histogram_unit $(TOP_RESULTS)/3_place.odb

signoff-histogram_unit: final-histogram_unit
	signoff run signoff/histogram_unit.toml --out $(BUILD)/signoff/histogram_unit -j 4
