# IDLE POWER
# Sign-off's power check on the idle testbench at both levels, the tile first. The top runs from a configuration
# written in the build folder, which includes its idle configuration and counts each tile copy at the power of the
# tile's idle run. IDLE_LAYOUTS can point both runs at another build, and IDLE_TOP_LAYOUT the top alone at another
# folder of it (-D engine=FOLDER for an ECO top).
IDLE_BUILD ?= $(BUILD)/idle
IDLE_CORES ?= 4
IDLE_LAYOUTS ?= -D build=$(BUILD)
IDLE_TOP_LAYOUT ?=
IDLE_LIMITS := signoff/wgrad_engine.limits.toml
IDLE_CASES := tests/cases/idle

.PHONY: idle-power idle-power-bad

idle-power:
	@mkdir -p $(IDLE_BUILD)
	signoff run signoff/wgrad_tile_idle.toml --only power -j $(IDLE_CORES) $(IDLE_LAYOUTS) \
		--out $(IDLE_BUILD)/wgrad_tile
	python3 scripts/idle_power.py config --tile $(IDLE_BUILD)/wgrad_tile --include signoff/wgrad_engine_idle.toml \
		--name wgrad_engine_idle --out $(IDLE_BUILD)/wgrad_engine_idle.toml
	signoff run $(IDLE_BUILD)/wgrad_engine_idle.toml --only power -j $(IDLE_CORES) $(IDLE_LAYOUTS) $(IDLE_TOP_LAYOUT) \
		--out $(IDLE_BUILD)/wgrad_engine
	python3 scripts/idle_power.py table --tile $(IDLE_BUILD)/wgrad_tile --top $(IDLE_BUILD)/wgrad_engine \
		--limits $(IDLE_LIMITS) --out $(IDLE_BUILD)/idle.csv

# BAD INPUTS
# The cases named good must pass and every other must fail, each with the line that its expected.txt holds.
idle-power-bad:
	@mkdir -p $(IDLE_BUILD)/bad
	@status=0; \
	for case in $(IDLE_CASES)/*/; do \
		name=$$(basename $$case); \
		python3 scripts/idle_power.py table --tile $$case/tile --top $$case/top --limits $(IDLE_LIMITS) \
			--out $(IDLE_BUILD)/bad/$$name.csv > $(IDLE_BUILD)/bad/$$name.log 2>&1; \
		code=$$?; \
		if [ $${name%%_*} = good ]; then \
			if [ $$code -eq 0 ]; then echo "pass $$name: accepted"; else echo "FAIL $$name: refused (exit $$code)"; status=1; fi; \
		elif [ $$code -eq 1 ] && grep -qF -f $$case/expected.txt $(IDLE_BUILD)/bad/$$name.log; then \
			echo "pass $$name: refused with '$$(cat $$case/expected.txt)'"; \
		else \
			echo "FAIL $$name: exit $$code without '$$(cat $$case/expected.txt)'"; status=1; \
		fi; \
	done; \
	exit $$status
