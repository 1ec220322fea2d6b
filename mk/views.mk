# rule targets below are expanded as they are read
ifeq ($(and $(BUILD),$(FLOW_DIR),$(PNR)),)
$(error include mk/views.mk after BUILD, FLOW_DIR and the tools' make include)
endif

VIEWS_DIR := $(FLOW_DIR)/views
VIEW_ABSTRACT := $(VIEWS_DIR)/cme_engine.lef

# the abstract, with every reserved M7 track open
$(VIEW_ABSTRACT): $(FLOW_DIR)/final.def scripts/abstract_lef.py flow/settings.tcl
	mkdir -p $(@D)
	python3 scripts/abstract_lef.py --def $< --settings flow/settings.tcl --out $@ > $(@:.lef=.log)
	cat $(@:.lef=.log)
