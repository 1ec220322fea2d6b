# congestion by layer at global route, from the router's guides, as a table and a picture
CONGESTION_ODB ?= $(FLOW_DIR)/global_route.odb
CONGESTION_DIR = $(PART_DIR)/congestion
CONGESTION_PICTURE = doc/congestion_$(subst .,_,$(PART)).png
CONGESTION_MAP = python3 scripts/congestion_map.py

.PHONY: congestion-map congestion-map-fails

congestion-map: $(CONGESTION_ODB) scripts/write_guides.tcl scripts/congestion_map.py
	rm -rf $(CONGESTION_DIR) && mkdir -p $(CONGESTION_DIR)
	CONGESTION_ODB=$(CONGESTION_ODB) CONGESTION_OUT=$(CONGESTION_DIR) \
		$(PNR) scripts/write_guides.tcl > $(CONGESTION_DIR)/guides.log 2>&1 || { tail -5 $(CONGESTION_DIR)/guides.log; exit 1; }
	$(CONGESTION_MAP) --guides $(CONGESTION_DIR)/guides.txt --grid $(CONGESTION_DIR)/grid.txt --settings $(SETTINGS) \
		--table $(CONGESTION_DIR)/congestion.txt --picture $(CONGESTION_PICTURE)

# The map must read a small good case and stop on a guides file cut off inside a net, on a guide on an
# unknown layer and on a line it cannot parse, and name the reason.
CONGESTION_BAD = $(CONGESTION_DIR)/bad
congestion-map-fails:
	rm -rf $(CONGESTION_BAD) && mkdir -p $(CONGESTION_BAD)
	{ echo "database small"; echo "dbu 1000"; echo "die 0 0 2280 2280"; \
		echo "gcell_x 0 570 1140 1710"; echo "gcell_y 0 570 1140 1710"; \
		for layer in M1:VERTICAL:18 M2:HORIZONTAL:18 M3:VERTICAL:18 M4:HORIZONTAL:24 M5:VERTICAL:24 \
				M6:HORIZONTAL:32 M7:VERTICAL:32; do \
			IFS=: read name direction width <<< $$layer; \
			echo "layer $$name $$direction $$width $$width"; \
			echo "tracks $$name $$(seq -s ' ' $$((width / 2)) $$((width * 2)) 2279)"; \
		done; \
		echo "obstruction M7 0 0 32 2280"; echo "macro block 1140 1140 2280 2280"; \
		echo "obstruction M2 1140 1140 2280 2280"; } > $(CONGESTION_BAD)/grid.txt
	printf '%s\n' net_a "(" "0 0 1710 570 M2" "1140 0 1710 570 M3" "1140 0 1710 2280 M3" ")" \
		net_b "(" "0 570 2280 1140 M4" ")" > $(CONGESTION_BAD)/guides.txt
	$(CONGESTION_MAP) --guides $(CONGESTION_BAD)/guides.txt --grid $(CONGESTION_BAD)/grid.txt --settings flow/settings.tcl \
		--table $(CONGESTION_BAD)/good.txt > /dev/null
	head -n 4 $(CONGESTION_BAD)/guides.txt > $(CONGESTION_BAD)/cut.txt
	sed 's/ M4$$/ M12/' $(CONGESTION_BAD)/guides.txt > $(CONGESTION_BAD)/unknown.txt
	sed 's/^0 570 2280/0 570 22.80/' $(CONGESTION_BAD)/guides.txt > $(CONGESTION_BAD)/unparsed.txt
	for expected in "cut:cut off inside the guides of net net_a" "unknown:on unknown layer M12" \
			"unparsed:line 9: unparsed line"; do \
		case=$${expected%%:*}; \
		! $(CONGESTION_MAP) --guides $(CONGESTION_BAD)/$$case.txt --grid $(CONGESTION_BAD)/grid.txt \
			--settings flow/settings.tcl --table $(CONGESTION_BAD)/$$case.table 2> $(CONGESTION_BAD)/$$case.log; \
		grep -q "$${expected#*:}" $(CONGESTION_BAD)/$$case.log || { echo "not detected: $$expected"; exit 1; }; \
	done
	echo "the congestion map stopped on every bad guides file for the reason expected"
