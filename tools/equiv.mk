# EQUIVALENCE
# The reference is the RTL as one flat module of word-level cells, with the scan outputs left out: the RTL ties
# them low and the layout stitches them. The netlist's copy drops the same outputs.
EQUIV_REFERENCE := $(SYNTH) ref
EQUIV_BUDGET ?= 3600

# run_equiv: top, RTL files, black boxes, Liberty files, netlist, folder, clocks, scan outputs, and optionally a CSV
# of instances that take the names of the RTL's registers in the netlist's copy: the spare flops of a metal-only
# change, which keep their placed names and which eqcheck otherwise finds no partner for.
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in the real
# folder with its inputs one folder below. Only exit 0 passes; 2 is no answer, which can hide a real fault.
define run_equiv
@rm -rf $(6)
@mkdir -p $(6)/inputs
@$(EQUIV_REFERENCE) --top $(1) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(3)) \
	$(addprefix --remove-port ,$(8)) --findings $(6)/inputs/findings.txt -o $(6)/inputs/reference.v $(2) \
	> $(6)/reference.log 2>&1 || { tail -20 $(6)/reference.log; exit 1; }
@python3 tools/equiv_job.py --top $(1) --reference $(6)/inputs/reference.v --netlist $(5) \
	--copy $(6)/inputs/netlist.v --remove-port $(8) --lib $(4) --clock $(7) --constant scan_en=0 \
	--budget $(EQUIV_BUDGET) --threads $(THREADS) --job $(6)/job.yaml $(if $(9),--rename $(9))
@start=$$(date +%s); \
cd $$(realpath $(6)) && timeout $$(( $(EQUIV_BUDGET) + 600 )) $(EQUIV) --config job.yaml > equiv.log 2>&1; \
status=$$?; \
echo "equivalence $$(( $$(date +%s) - start )) s, exit $$status" >> times.txt; \
grep -h 'Verdict' equiv.log || tail -20 equiv.log; \
exit $$status
endef
