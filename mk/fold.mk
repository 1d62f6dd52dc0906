# Revision 4.0 folds revision 3.2's change (STATUS.IDLE and ID 0x50495303) into the sources. Before
# any layout, the synthesized netlist of these sources is proved equal to 3.2's patched RTL: the
# copy that the make rule of commit 6910060 builds by applying its eco/rev3_2.patch to its own
# sources (the patch's bench hunks were cut against 3.1's bench and apply to no older commit).
# The reference is taken from this checkout's history; with that commit missing, as in a shallow
# clone, the target fails.
FOLD_COMMIT := 6910060
FOLD_DIR := $(BUILD_DIR)/fold
FOLD_CHECKOUT := $(FOLD_DIR)/ref
FOLD_SOURCE := $(FOLD_CHECKOUT)/build/eco32/src
FOLD_REF_FILES = $(addprefix $(FOLD_CHECKOUT)/,$(shell python3 -c 'import json; \
    print(" ".join(json.load(open("$(FOLD_SOURCE)/design.json"))["files"]))'))

.PHONY: fold_reference fold_equiv fold_equiv_bad

# 6910060's own make rule, in a copy of that commit, with none of this make's variables
fold_reference:
	rm -rf $(FOLD_CHECKOUT)
	mkdir -p $(FOLD_CHECKOUT)
	git rev-parse --verify --quiet $(FOLD_COMMIT)^{commit} > /dev/null \
	    || { echo "fold: commit $(FOLD_COMMIT) is not in this checkout's history"; exit 1; }
	git archive $(FOLD_COMMIT) | tar -x -C $(FOLD_CHECKOUT)
	cd $(FOLD_CHECKOUT) && env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) --no-print-directory \
	    BUILD_DIR=build eco32_source
	test -f $(FOLD_SOURCE)/design.json
	grep -q "32'h5049_5303" $(FOLD_SOURCE)/rtl/pis_ahb.sv \
	    || { echo "fold: the reference does not read ID 0x50495303"; exit 1; }

# the synthesized netlist of this checkout against that reference
fold_equiv: $(SYNTH_NETLIST) fold_reference
	rm -f $(FOLD_DIR)/proved
	$(EQUIV_RUNNER) -work $(FOLD_DIR)/equiv -netlist $(SYNTH_NETLIST) -stages $(SYNTH_DIR)/stages -top $(TOP) \
	    -parameters "EVAL_LANES=$(EVAL_LANES)" -clocks "pix_clk fab_clk" -constants "scan_en 0" \
	    -removed_ports scan_out $(EQUIV_OPTS) -- $(FOLD_REF_FILES)
	touch $(FOLD_DIR)/proved

# The same proof against a copy of the reference whose ID differs in bit 0 (0x50495302) must end
# in a difference found, not in a refusal or no answer.
FOLD_BAD := $(FOLD_DIR)/bad
fold_equiv_bad: $(SYNTH_NETLIST) fold_reference
	rm -rf $(FOLD_BAD)
	mkdir -p $(FOLD_BAD)
	cp $(FOLD_REF_FILES) $(FOLD_BAD)/
	sed -i "s/32'h5049_5303/32'h5049_5302/" $(FOLD_BAD)/pis_ahb.sv
	! cmp -s $(FOLD_SOURCE)/rtl/pis_ahb.sv $(FOLD_BAD)/pis_ahb.sv
	status=0; $(EQUIV_RUNNER) -work $(FOLD_DIR)/equiv_bad -netlist $(SYNTH_NETLIST) -stages $(SYNTH_DIR)/stages \
	    -top $(TOP) -parameters "EVAL_LANES=$(EVAL_LANES)" -clocks "pix_clk fab_clk" -constants "scan_en 0" \
	    -removed_ports scan_out $(EQUIV_OPTS) -- $(addprefix $(FOLD_BAD)/,$(notdir $(FOLD_REF_FILES))) \
	    > $(FOLD_DIR)/equiv_bad.log 2>&1 || status=$$?; \
	tail -3 $(FOLD_DIR)/equiv_bad.log; \
	echo "fold_equiv_bad: exit $$status, a difference is exit $(EQUIV_DIFFERENT_EXIT)"; \
	test $$status -eq $(EQUIV_DIFFERENT_EXIT)
