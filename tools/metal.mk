# METAL REVISION
# The change's parts are mapped onto NAND, NOR, inverter, multiplexer and flop, which the spare
# groups hold and the layout script can also fit onto their AND-OR-inverts and XORs. The mapper
# needs a buffer to work with; the layout script refuses any cell that no spare fits.
SPARE_KINDS = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_dfrbpq_1 sg13g2_buf_1
LIBRARY_CELLS = $(shell sed -n 's/^ *cell (\(sg13g2_[a-z0-9_]*\)).*/\1/p' $(CELL_LIBERTY))
SYNTHESIZE_SPARES = gatesyn --lib $(CELL_LIBERTY) --same-polarity \
    $(addprefix --dont-use ,$(filter-out $(SPARE_KINDS),$(LIBRARY_CELLS)))

# The router stops with DRT-0073 when a spare output that the change takes is shut in by the
# base's wires, which it may not move. The names go into METAL_DIR/shut_in.txt, the layout script
# leaves those spares out, and the change is placed and routed again, up to six times.
define route_metal_change
	rm -f $(METAL_DIR)/shut_in.txt
	for attempt in 1 2 3 4 5 6; do \
	    METAL_DIR=$(METAL_DIR) $(LAYOUT) -log $(METAL_DIR)/metal.log eco/metal.tcl || exit 1; \
	    python3 eco/held_wires.py hold $(METAL_DIR)/metal_edit.def --changed $(METAL_DIR)/changed_nets.txt \
	        --lef $(TECH_LEF) -o $(METAL_DIR)/held.def || exit 1; \
	    if METAL_DIR=$(METAL_DIR) $(LAYOUT) -log $(METAL_DIR)/route.log eco/metal_route.tcl; then exit 0; fi; \
	    shut=$$(sed -n 's/.*DRT-007[34]\] No access point for \([^/]*\)\/.*/\1/p' $(METAL_DIR)/route.log | sort -u); \
	    test -n "$$shut" || exit 1; \
	    echo "attempt $$attempt: outputs shut in: $$shut"; \
	    printf '%s\n' $$shut >> $(METAL_DIR)/shut_in.txt; \
	done; exit 1
endef
