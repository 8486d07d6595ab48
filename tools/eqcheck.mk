# Equivalence of the flow's last netlist with the RTL

EQCHECK_DIR ?= $(CHECKS_DIR)/eqcheck
EQCHECK_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
EQCHECK_STAGES ?= $(CHECKS_STAGES)/1_synth_stages
EQCHECK_SCAN_PORTS ?= scan_out

# The reference and the netlist's copy both lose the scan outputs, and
# scan_en is held low, so that the stitched chains compare in functional mode.
# eqcheck refuses paths through links, so it runs in the build folder's real
# path with its inputs one folder below.
.PHONY: equivalence
equivalence:
	$(checks_netlist)
	@real=$$(realpath -m $(EQCHECK_DIR)); rm -rf $$real; mkdir -p $$real/in; \
	echo "equivalence: $(CHECKS_NETLIST) against the RTL in $$real"; \
	gatesyn ref --top $(LEVEL) $(addprefix --lib ,$(CHECKS_SLOW_LIBS)) $(addprefix --remove-port ,$(EQCHECK_SCAN_PORTS)) \
	  -o $$real/in/ref.v --findings $$real/in/findings.txt $(EQCHECK_RTL) > $$real/ref.log 2>&1 || \
	  { tail -5 $$real/ref.log; echo "FAIL equivalence: no reference from the RTL"; exit 1; }; \
	echo "equivalence: reference written, $$(grep -c . $$real/in/findings.txt) findings"; \
	$(PYTHON) scripts/strip_netlist.py $(CHECKS_NETLIST) $$real/in/net.v --top $(LEVEL) \
	  $(addprefix --remove-port ,$(EQCHECK_SCAN_PORTS)) || { echo "FAIL equivalence: no copy of the netlist"; exit 1; }; \
	hints=""; if [ -d $(EQCHECK_STAGES) ]; then cp -r $(EQCHECK_STAGES) $$real/in/stages; hints="'in/stages'"; fi; \
	liberty=$$(for lib in $(CHECKS_SLOW_LIBS); do printf "'%s', " "$$(realpath $$lib)"; done); \
	sed -e "s|@TOP@|$(LEVEL)|" -e "s|@LIBERTY@|$${liberty%, }|" -e "s|@HINTS@|$$hints|" \
	  -e "s|@THREADS@|$(CHECKS_THREADS)|" tools/eqcheck_job.yaml > $$real/job.yaml; \
	cd $$real && eqcheck --config job.yaml > run.log 2>&1; code=$$?; \
	verdict=$$(grep -o 'Verdict: .*' run.log | tail -1); echo "equivalence: $${verdict:-no verdict}"; \
	if [ $$code = 0 ]; then echo "PASS equivalence: $(notdir $(CHECKS_NETLIST)) equals the RTL with scan_en low"; \
	else tail -5 run.log; echo "FAIL equivalence: $(notdir $(CHECKS_NETLIST)), exit $$code"; exit 1; fi
