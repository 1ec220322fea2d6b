# The trial of the metal-only ECO stage, revision 0x01 to 0x02, on a build of the base. It is not part of a
# release: the released layout keeps revision 0x01.
TRIAL_NAME := revision_0x02
TRIAL_DIR = $(BUILD)/metal_eco/$(TRIAL_NAME)
TRIAL_RTL_DIR = $(BUILD)/eco_trial/rtl

.PHONY: eco-trial eco-trial-equivalence eco-trial-id-read eco-trial-signoff

eco-trial: eco-trial-equivalence eco-trial-id-read eco-trial-signoff

# the ECO netlist against the RTL with revision 0x02
eco-trial-equivalence: $(TRIAL_DIR)/eco.v
	rm -rf $(TRIAL_RTL_DIR) && mkdir -p $(TRIAL_RTL_DIR)
	sed "s/REVISION = 8'h01;/REVISION = 8'h02;/" rtl/cme_apb_regs.sv > $(TRIAL_RTL_DIR)/cme_apb_regs.sv
	grep -q "REVISION = 8'h02;" $(TRIAL_RTL_DIR)/cme_apb_regs.sv
	$(call EQUIVALENCE,$(EQUIVALENCE_DIR)_trial,$(abspath $(TRIAL_DIR)/eco.v),$(filter-out rtl/cme_apb_regs.sv,$(RTL)) $(abspath $(TRIAL_RTL_DIR)/cme_apb_regs.sv),$(SYNTH_DIR)/stages)

# the bench's ID read on the ECO netlist, which must give 0x434D4502
eco-trial-id-read: $(TRIAL_DIR)/eco.v
	$(MAKE) --no-print-directory id-read ID_DESIGN=$(TRIAL_DIR)/eco.v ID_REVISION=02 ID_DIR=$(SIM_DIR)/id_read_trial

# the sign-off's frozen base and timing of every mode and corner on the ECO layout
eco-trial-signoff: $(TRIAL_DIR)/eco.gds
	signoff run signoff/cme_engine_eco.toml --only frozen,slack,electrical,routing --out $(BUILD)/signoff/eco_trial
