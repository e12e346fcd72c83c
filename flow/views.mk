# hand-off views: make -f flow/Makefile views
VIEW_DIR ?= $(BUILD)/views
VIEW_ODB ?= $(BUILD)/6_final.odb
VIEW_GDS ?= $(BUILD)/6_final.gds
# VIEW_PARASITICS=placement, with VIEW_ODB set to a placed database, tries the views before
# routing on placement estimates
VIEW_PARASITICS ?= extract
VIEW_CORNERS = slow typical fast
VIEW_MODES = fast reduced shift
VIEW_CONSTRAINTS = constraints/$(DESIGN).sdc

VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).spef)
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_FILES = $(VIEW_DIR)/$(DESIGN).gds $(VIEW_DIR)/$(DESIGN).lef \
  $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN)_physical.v \
  $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)

VIEW_RUN = VIEW_ODB=$(VIEW_ODB) VIEW_DIR=$(VIEW_DIR) VIEW_PARASITICS=$(VIEW_PARASITICS) $(ORFS) run

.PHONY: views clean-views

views: $(VIEW_FILES)
	@for file in $(VIEW_FILES); do \
	  if [ ! -s $$file ]; then echo "views: $$file is missing or empty"; exit 1; fi; \
	done
	$(VIEW_RUN) RUN_SCRIPT=flow/views_check.tcl RUN_LOG_NAME_STEM=views_check

$(VIEW_DIR)/$(DESIGN).gds: $(VIEW_GDS)
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_ODB) flow/views_lef.tcl flow/views.tcl
	mkdir -p $(VIEW_DIR)
	$(VIEW_RUN) RUN_SCRIPT=flow/views_lef.tcl RUN_LOG_NAME_STEM=views_lef

$(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN)_physical.v &: $(VIEW_ODB) flow/views_netlist.tcl
	mkdir -p $(VIEW_DIR)
	$(VIEW_RUN) RUN_SCRIPT=flow/views_netlist.tcl RUN_LOG_NAME_STEM=views_netlist

$(VIEW_SPEFS) &: $(VIEW_ODB) flow/views_parasitics.tcl flow/views.tcl
	mkdir -p $(VIEW_DIR)
	$(VIEW_RUN) RUN_SCRIPT=flow/views_parasitics.tcl RUN_LOG_NAME_STEM=views_parasitics

$(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_DIR)/$(DESIGN)_%.spef $(VIEW_ODB) $(VIEW_CONSTRAINTS) flow/views_liberty.tcl flow/views.tcl
	VIEW_CORNER=$* $(VIEW_RUN) RUN_SCRIPT=flow/views_liberty.tcl RUN_LOG_NAME_STEM=views_liberty_$*

$(VIEW_DIR)/$(DESIGN)_%.sdc: $(VIEW_DIR)/$(DESIGN)_slow.spef $(VIEW_ODB) $(VIEW_CONSTRAINTS) flow/views_sdc.tcl flow/views.tcl
	VIEW_MODE=$* $(VIEW_RUN) RUN_SCRIPT=flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$*

clean-views:
	rm -rf $(VIEW_DIR)
