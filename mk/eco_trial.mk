# The trial of the metal-only ECO stage, revision 0x01 to 0x02, on the release 1.1 base. It is not part of a
# release: the released layout keeps revision 0x01.
TRIAL_ECO := eco/revision_0x02.txt
TRIAL_DIR = $(BUILD)/metal_eco/revision_0x02
TRIAL_RTL_DIR = $(BUILD)/eco_trial/rtl
TRIAL_RTL_LIST = $(BUILD)/eco_trial/rtl_files.txt

.PHONY: eco-trial eco-trial-design eco-trial-equivalence eco-trial-id-read eco-trial-signoff

eco-trial:
	$(MAKE) --no-print-directory metal-eco check-base-layers eco-masks ECO=$(TRIAL_ECO)
	$(MAKE) --no-print-directory check-spares-eco ECO=$(TRIAL_ECO) REVISION=0x02
	$(MAKE) --no-print-directory eco-trial-id-read eco-trial-signoff

# The RTL of the base with revision 0x02, and a design file that names it. Both come from the sources that
# the base was built from, since this tree's RTL has moved on from release 1.1.
eco-trial-design:
	test -f $(ECO_BASE_SRC)/design.json || { echo "no release 1.1 sources in $(ECO_BASE_SRC): make base first"; exit 1; }
	grep -q "REVISION = 8'h01;" $(ECO_BASE_SRC)/rtl/cme_apb_regs.sv
	rm -rf $(TRIAL_RTL_DIR) && mkdir -p $(TRIAL_RTL_DIR)
	sed "s/REVISION = 8'h01;/REVISION = 8'h02;/" $(ECO_BASE_SRC)/rtl/cme_apb_regs.sv > $(TRIAL_RTL_DIR)/cme_apb_regs.sv
	grep -q "REVISION = 8'h02;" $(TRIAL_RTL_DIR)/cme_apb_regs.sv
	python3 -c 'import json, os, sys; source, registers, target, listing = sys.argv[1:]; \
		design = json.load(open(os.path.join(source, "design.json"))); \
		design["files"] = [registers if name == "rtl/cme_apb_regs.sv" else os.path.join(source, name) for name in design["files"]]; \
		design["inc"] = [os.path.join(source, name) for name in design["inc"]]; \
		json.dump(design, open(target, "w"), indent=1); open(listing, "w").write("\n".join(design["files"]) + "\n")' \
		$(ECO_BASE_SRC) $(TRIAL_RTL_DIR)/cme_apb_regs.sv $(BUILD)/eco_trial/design.json $(TRIAL_RTL_LIST)
	grep -q '"$(TRIAL_RTL_DIR)/cme_apb_regs.sv"' $(BUILD)/eco_trial/design.json

# The ECO netlist against the RTL with revision 0x02 by the equivalence checker. On a routed netlist, with
# its scan chains, lockup latches and clock trees, the checker found no relation between the registers
# within its budget, so the sign-off's rtl check below gives the trial's verdict.
eco-trial-equivalence: eco-trial-design
	test -f $(TRIAL_DIR)/eco.v || { echo "no ECO netlist: make metal-eco ECO=$(TRIAL_ECO) first"; exit 1; }
	test -d $(ECO_BASE_SRC)/build/synth/stages || { echo "no synthesis stages of the base in $(ECO_BASE_SRC)/build/synth"; exit 1; }
	$(call EQUIVALENCE,$(EQUIVALENCE_DIR)_trial,$(TRIAL_DIR)/eco.v,$$(cat $(TRIAL_RTL_LIST)),$(ECO_BASE_SRC)/build/synth/stages)

# the bench's ID read on the ECO netlist, which must give 0x434D4502
eco-trial-id-read:
	test -f $(TRIAL_DIR)/eco.v || { echo "no ECO netlist: make metal-eco ECO=$(TRIAL_ECO) first"; exit 1; }
	$(MAKE) --no-print-directory id-read ID_DESIGN=$(TRIAL_DIR)/eco.v ID_REVISION=02 ID_DIR=$(SIM_DIR)/id_read_trial

# The sign-off on the ECO layout: the frozen base, the netlist against the RTL with revision 0x02, LVS, and
# the timing and electrical rules of every mode and corner.
eco-trial-signoff: eco-trial-design
	test -f $(TRIAL_DIR)/eco.gds || { echo "no ECO layout: make metal-eco ECO=$(TRIAL_ECO) first"; exit 1; }
	signoff run signoff/cme_engine_eco.toml --only frozen,rtl,lvs,slack,electrical,routing --out $(BUILD)/signoff/eco_trial
