# The trial of the metal-only ECO stage, revision 0x01 to 0x02, on a build of the base. It is not part of a
# release: the released layout keeps revision 0x01.
TRIAL_ECO := eco/revision_0x02.txt
TRIAL_DIR = $(BUILD)/metal_eco/revision_0x02
TRIAL_RTL_DIR = $(BUILD)/eco_trial/rtl

.PHONY: eco-trial eco-trial-equivalence eco-trial-id-read eco-trial-signoff

eco-trial:
	$(MAKE) --no-print-directory metal-eco check-base-layers ECO=$(TRIAL_ECO)
	$(MAKE) --no-print-directory eco-trial-equivalence eco-trial-id-read eco-trial-signoff

# the ECO netlist against the RTL with revision 0x02
eco-trial-equivalence:
	test -f $(TRIAL_DIR)/eco.v || { echo "no ECO netlist: make metal-eco ECO=$(TRIAL_ECO) first"; exit 1; }
	rm -rf $(TRIAL_RTL_DIR) && mkdir -p $(TRIAL_RTL_DIR)
	sed "s/REVISION = 8'h01;/REVISION = 8'h02;/" rtl/cme_apb_regs.sv > $(TRIAL_RTL_DIR)/cme_apb_regs.sv
	grep -q "REVISION = 8'h02;" $(TRIAL_RTL_DIR)/cme_apb_regs.sv
	$(call EQUIVALENCE,$(EQUIVALENCE_DIR)_trial,$(TRIAL_DIR)/eco.v,$(filter-out rtl/cme_apb_regs.sv,$(RTL)) $(TRIAL_RTL_DIR)/cme_apb_regs.sv,$(SYNTH_DIR)/stages)

# the bench's ID read on the ECO netlist, which must give 0x434D4502
eco-trial-id-read:
	test -f $(TRIAL_DIR)/eco.v || { echo "no ECO netlist: make metal-eco ECO=$(TRIAL_ECO) first"; exit 1; }
	$(MAKE) --no-print-directory id-read ID_DESIGN=$(TRIAL_DIR)/eco.v ID_REVISION=02 ID_DIR=$(SIM_DIR)/id_read_trial

# the sign-off's frozen base and the timing of every mode and corner, on the ECO layout
eco-trial-signoff:
	test -f $(TRIAL_DIR)/eco.gds || { echo "no ECO layout: make metal-eco ECO=$(TRIAL_ECO) first"; exit 1; }
	signoff run signoff/cme_engine_eco.toml --only frozen,slack,electrical,routing --out $(BUILD)/signoff/eco_trial
