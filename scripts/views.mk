# Hand-off views of the layout that sign-off judges (included by the Makefile)

VIEWS_DIR = build/views
FINAL_ODB = $(PNR_BUILD)/txs_eco.odb
FINAL_DEF = $(PNR_BUILD)/txs_eco.def
FINAL_GDS = $(PNR_BUILD)/results/asap7/txs/eco/6_final.gds

views: $(VIEWS_DIR)/views.ok

# The ECO stage's recipe writes its GDS beside its database.
$(FINAL_GDS): $(FINAL_ODB) ;

$(VIEWS_DIR)/views.ok: $(FINAL_DEF) $(FINAL_GDS) $(FUNC_SDC) $(SHIFT_SDC) scripts/write_views.tcl
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(VIEWS_DIR)/txs_views.sdc
	for corner in SS FF; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS_DIR) VIEW_DEF=$(FINAL_DEF) VIEW_SDC=$(VIEWS_DIR)/txs_views.sdc \
	    $(LAYOUT_CMD) scripts/write_views.tcl > $(VIEWS_DIR)/views_$$corner.log 2>&1; done
	cp $(FINAL_GDS) $(VIEWS_DIR)/txs.gds
	cp $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS_DIR)/
	touch $@
