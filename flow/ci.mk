# views of the placed bank, so that CI can take the top through placement without routing the bank
BANK_PLACED_VIEWS := $(BANK_OUT)/views_placed

define bank_placed_view
$(BANK_PLACED_VIEWS)/$(BANK)_$(1).lib: $(BANK_OUT)/3_3_detail_place.odb $(BANK_VIEWS)/$(BANK)_views.sdc flow/common/views.tcl
	@mkdir -p $$(@D) $(BANK_OUT)/logs
	env $(BANK_ENV) FLOW_SDC=$(BANK_VIEWS)/$(BANK)_views.sdc FLOW_LIBS="$(BANK_VIEW_LIBS_$(1))" \
	  STAGE_IN=$(BANK_OUT)/3_3_detail_place.odb STAGE_OUT=$(BANK_OUT)/7_views_placed_$(1) \
	  VIEW_LIBRARY=$(BANK)_$(1) VIEW_LIB=$$@.tmp $(if $(filter SS,$(1)),VIEW_LEF=$(BANK_PLACED_VIEWS)/$(BANK).lef) \
	  $(PNR_RUN) -log $(BANK_OUT)/logs/7_views_placed_$(1).log flow/common/views.tcl > /dev/null \
	  || { tail -20 $(BANK_OUT)/logs/7_views_placed_$(1).log; exit 1; }
	$(BANK_CHECK) log $(BANK_OUT)/logs/7_views_placed_$(1).log
	mv $$@.tmp $$@
endef

$(foreach corner,SS TT FF,$(eval $(call bank_placed_view,$(corner))))

$(BANK_PLACED_VIEWS)/$(BANK).lef: $(BANK_PLACED_VIEWS)/$(BANK)_SS.lib

.PHONY: ci-top-placed
ci-top-placed: $(foreach corner,SS TT FF,$(BANK_PLACED_VIEWS)/$(BANK)_$(corner).lib) $(BANK_PLACED_VIEWS)/$(BANK).lef
	$(MAKE) ci-top TOP_BANK_LEF=$(BANK_PLACED_VIEWS)/$(BANK).lef TOP_BANK_LIB=$(BANK_PLACED_VIEWS)/$(BANK)_SS.lib \
	  TOP_SIGNOFF_VARS="-D bank_views=$(BANK_PLACED_VIEWS)"
