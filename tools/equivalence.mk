# EQUIVALENCE
# The placed netlist against the RTL. eqcheck refuses paths through links and inputs in its own folder,
# so it runs in the real folder with its inputs one folder below. scan_out leaves both designs, and
# scan_en is held low, so that only functional mode is compared.
EQUIV_DIR = $(realpath $(FLOW_DIR))/eqcheck
EQUIV_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEW_LIBS)

$(FLOW_DIR)/eqcheck/in/ref.v: $(RTL_FILES) $(DESIGN_JSON) $(VIEW_LIBS)
	@mkdir -p $(@D)
	$(SYNTH) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--findings $(@D)/ref.findings -o $@ $(RTL_FILES)

$(FLOW_DIR)/eqcheck/in/net.v: $(PLACED).odb tools/eqcheck_netlist.tcl
	@mkdir -p $(@D)
	tclsh tools/eqcheck_netlist.tcl $(PLACED).v $@ scan_out

$(FLOW_DIR)/eqcheck/job.yaml: $(EQUIV_JOB_TEMPLATE) $(FLOW_DIR)/eqcheck/in/ref.v $(FLOW_DIR)/eqcheck/in/net.v $(NETLIST)
	rm -rf $(@D)/in/stages
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	sed -e 's|@LIBS@|$(foreach lib,$(EQUIV_LIBS),"$(realpath $(lib))",)|; s|,\]|]|' \
		-e 's|@TOP@|$(DESIGN_NAME)|g' $< > $@

equivalence: $(FLOW_DIR)/eqcheck/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
