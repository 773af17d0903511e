# Hand-off views of the routed databases, written one corner a session

VIEWS_VARIANTS ?= base eco fast revb revc
VIEWS_CORNERS ?= ss tt ff
VIEWS_MODES ?= func shift
VIEWS_DIR ?= $(BUILD)/views
VIEWS_FLOW ?= $(abspath $(BUILD))/flow/results/asap7/slx

VIEWS_RUN = FLOW_HOME=$(FLOW_HOME) $(LAYPNR) -no_splash -exit -threads 4

# $(call views-files,VARIANT)
views-files = $(addprefix $(VIEWS_DIR)/$(1)/,slx_top.gds slx_top.v slx_top.lef pin_order.csv \
    $(VIEWS_CORNERS:%=slx_top_%.spef) \
    $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=slx_top_$(mode)_%.lib) $(VIEWS_CORNERS:%=slx_$(mode)_%.sdc)))

# $(call views-files-sdc,VARIANT,MODE)
views-files-sdc = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(1)/slx_$(2)_%.sdc)

# $(call views-session,SCRIPT,LOG,SETTINGS)
views-session = $(3) $(VIEWS_RUN) $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }

.PHONY: views $(VIEWS_VARIANTS:%=views-%)

views: $(VIEWS_VARIANTS:%=views-%)

# Every view of a variant comes from its final DEF, netlist, GDS and SPEF
# alone, so a variant needs nothing from the flow but those four files.
define views-variant
views-$(1): $(call views-files,$(1))
	@ls -l $$^

$(VIEWS_DIR)/$(1)/slx_top.gds: $(VIEWS_FLOW)/$(1)/6_final.gds
	mkdir -p $$(@D)/logs
	cp $$< $$@

$(VIEWS_DIR)/$(1)/slx_top.v: $(VIEWS_FLOW)/$(1)/6_final.v
	mkdir -p $$(@D)/logs
	cp $$< $$@

# The platform's extraction rules hold one set of resistance and capacitance,
# so every corner's SPEF is the one extraction of the final database.
$(VIEWS_DIR)/$(1)/slx_top_%.spef: $(VIEWS_FLOW)/$(1)/6_final.spef
	mkdir -p $$(@D)/logs
	cp $$< $$@

$(VIEWS_DIR)/$(1)/slx_top.lef $(VIEWS_DIR)/$(1)/pin_order.csv &: $(VIEWS_FLOW)/$(1)/6_final.def \
        scripts/views_abstract.tcl scripts/views_load.tcl
	mkdir -p $$(@D)/logs
	$$(call views-session,scripts/views_abstract.tcl,$$(@D)/logs/abstract.log,\
	    VIEWS_DEF=$(VIEWS_FLOW)/$(1)/6_final.def VIEWS_LEF_OUT=$$(@D)/slx_top.lef \
	    VIEWS_PINS_OUT=$$(@D)/pin_order.csv)

# One model for each mode and corner, from the stand-alone constraints
# without their driving cells
$(VIEWS_DIR)/$(1)/slx_top_%.lib: $(VIEWS_DIR)/$(1)/slx_%.sdc $(VIEWS_FLOW)/$(1)/6_final.def \
        $(VIEWS_FLOW)/$(1)/6_final.spef scripts/views_liberty.tcl scripts/views_load.tcl
	grep -v '^set_driving_cell' $$< > $$(@D)/logs/slx_$$*_model.sdc
	$$(call views-session,scripts/views_liberty.tcl,$$(@D)/logs/slx_top_$$*_lib.log,\
	    VIEWS_MODE=$$(firstword $$(subst _, ,$$*)) VIEWS_CORNER=$$(lastword $$(subst _, ,$$*)) VIEWS_MARGIN_PS=$(VIEWS_MARGIN_PS) \
	    VIEWS_DEF=$(VIEWS_FLOW)/$(1)/6_final.def VIEWS_SPEF=$(VIEWS_FLOW)/$(1)/6_final.spef \
	    VIEWS_SDC=$$(@D)/logs/slx_$$*_model.sdc VIEWS_RAW_LIB=$$(@D)/logs/slx_top_$$*_written.lib VIEWS_LIB_OUT=$$@)
	grep -E 'LPN-|Wrote' $$(@D)/logs/slx_top_$$*_lib.log
endef

# The constraints are read in openroad, as sign-off reads them: laypnr's
# copy of sign-off's helper picked a reference register 3 to 4 ps away in
# shift mode. The corners of a mode run side by side.
define views-sdc
$(call views-files-sdc,$(1),$(2)) &: $(VIEWS_FLOW)/$(1)/6_final.def $(VIEWS_FLOW)/$(1)/6_final.spef \
        $(VIEWS_SDC_$(1)_$(2)) $(VIEWS_SDC_SOURCES) scripts/views_sdc.tcl scripts/views_load.tcl
	@[ -n "$(VIEWS_SDC_$(1)_$(2))" ] || { echo "no VIEWS_SDC_$(1)_$(2) for the $(2) views of $(1)"; exit 1; }
	mkdir -p $(VIEWS_DIR)/$(1)/logs
	@sessions=; \
	for corner in $(VIEWS_CORNERS); do \
	    log=$(VIEWS_DIR)/$(1)/logs/slx_$(2)_$$$${corner}_sdc.log; \
	    VIEWS_CORNER=$$$$corner VIEWS_DEF=$(VIEWS_FLOW)/$(1)/6_final.def VIEWS_SPEF=$(VIEWS_FLOW)/$(1)/6_final.spef \
	    VIEWS_MODE_SDC=$(VIEWS_SDC_$(1)_$(2)) VIEWS_SDC_OUT=$(VIEWS_DIR)/$(1)/slx_$(2)_$$$$corner.sdc \
	    FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_splash -exit -threads 1 scripts/views_sdc.tcl > $$$$log 2>&1 & \
	    sessions="$$$$sessions $$$$!"; \
	done; \
	status=0; for session in $$$$sessions; do wait $$$$session || status=1; done; \
	for corner in $(VIEWS_CORNERS); do \
	    log=$(VIEWS_DIR)/$(1)/logs/slx_$(2)_$$$${corner}_sdc.log; \
	    grep '^Wrote' $$$$log || { tail -n 20 $$$$log; status=1; }; \
	done; \
	exit $$$$status
endef

$(foreach variant,$(VIEWS_VARIANTS),$(eval $(call views-variant,$(variant))) \
    $(foreach mode,$(VIEWS_MODES),$(eval $(call views-sdc,$(variant),$(mode)))))
