# POWER BREAKDOWN
# Both levels' sign-off power split into rows and units, and the access rates of the SRAMs and clock gates.
ifndef ENGINE_SRAM_LIBS
$(error ENGINE_SRAM_LIBS is not defined: include the engine's make file before the power breakdown)
endif

POWER_OUT := $(BUILD)/power
POWER_LIBS := $(ASAP7_SS_LIBS) $(ENGINE_SRAM_LIBS) $(TILE_LIB_SLOW)
TILE_SIGNOFF := $(BUILD)/signoff/$(TILE_TOP)
ENGINE_SIGNOFF := $(BUILD)/signoff/$(ENGINE_TOP)

.PHONY: power-breakdown power-breakdown-bad

power-breakdown:
	@mkdir -p $(POWER_OUT)
	@status=0; \
	python3 scripts/power_breakdown.py --signoff $(TILE_SIGNOFF) --level tile --netlist $(TILE_BUILD)/final.v \
		--limits signoff/wgrad_tile.limits.toml --csv $(POWER_OUT)/tile_power.csv \
		--rst $(POWER_OUT)/tile_power.rst || status=1; \
	python3 scripts/power_breakdown.py --signoff $(ENGINE_SIGNOFF) --level engine --netlist $(ENGINE_BUILD)/final.v \
		--limits signoff/wgrad_engine.limits.toml --tile-signoff $(TILE_SIGNOFF) --liberty $(POWER_LIBS) \
		--csv $(POWER_OUT)/engine_power.csv --rst $(POWER_OUT)/engine_power.rst || status=1; \
	python3 scripts/access_rates.py --signoff $(TILE_SIGNOFF) --netlist $(TILE_BUILD)/final.v --liberty $(POWER_LIBS) \
		--csv $(POWER_OUT)/tile_access.csv --rst $(POWER_OUT)/tile_access.rst || status=1; \
	python3 scripts/access_rates.py --signoff $(ENGINE_SIGNOFF) --netlist $(ENGINE_BUILD)/final.v \
		--liberty $(POWER_LIBS) --csv $(POWER_OUT)/engine_access.csv --rst $(POWER_OUT)/engine_access.rst \
		|| status=1; \
	exit $$status

# BAD INPUTS
# Every case folder is a small sign-off folder of the netlist and limits beside it. Its expected.txt names each
# script that must fail on it and the message it must give ("script: message"). A script that the file does not
# name must pass, so the case named good must pass both.
POWER_CASES := tests/cases/power
POWER_BAD := $(POWER_OUT)/bad

power-breakdown-bad:
	@rm -rf $(POWER_BAD)
	@mkdir -p $(POWER_BAD)
	@status=0; \
	for case in $(POWER_CASES)/*/; do \
		name=$$(basename $$case); \
		for script in power_breakdown access_rates; do \
			log=$(POWER_BAD)/$${name}_$$script.log; \
			if [ $$script = power_breakdown ]; then \
				python3 scripts/power_breakdown.py --signoff $$case --level tile --netlist $(POWER_CASES)/netlist.v \
					--limits $(POWER_CASES)/limits.toml --csv $(POWER_BAD)/$$name.csv \
					--rst $(POWER_BAD)/$$name.rst > $$log 2>&1; \
			else \
				python3 scripts/access_rates.py --signoff $$case --netlist $(POWER_CASES)/netlist.v \
					--liberty $(ASAP7_SS_LIBS) $(ENGINE_SRAM_LIBS) --csv $(POWER_BAD)/$${name}_access.csv \
					--rst $(POWER_BAD)/$${name}_access.rst > $$log 2>&1; \
			fi; \
			code=$$?; \
			expected=$$(sed -n "s/^$$script: //p" $$case/expected.txt 2>/dev/null); \
			if [ -z "$$expected" ]; then \
				if [ $$code -eq 0 ]; then echo "pass $$name $$script: accepted"; \
				else echo "FAIL $$name $$script: refused (exit $$code)"; status=1; fi; \
			elif [ $$code -ne 0 ] && grep -qF -- "$$expected" $$log; then \
				echo "pass $$name $$script: refused with '$$(grep -F -- "$$expected" $$log | head -1)'"; \
			else \
				echo "FAIL $$name $$script: exit $$code without '$$expected'"; status=1; \
			fi; \
		done; \
	done; \
	exit $$status

# TARGET
# The engine's standard-cell power (tile copies and the top's own cells) at least 10% below release 1.1's, from the
# top's breakdown against the committed breakdown of release 1.1 (runs/power_1/). A miss stays open only with a
# power.wgrad_engine.std_cells row in the pending list.
POWER_BASELINE := runs/power_1/engine_power_1_1.csv
POWER_TARGET_CASES := tests/cases/power_target

.PHONY: power-target power-target-bad

power-target:
	python3 scripts/power_target.py --csv $(POWER_OUT)/engine_power.csv --baseline $(POWER_BASELINE) \
		--pending $(PENDING) --out $(POWER_OUT)/target.txt

# Folders named good* must pass; every other must fail with the line of its expected.txt.
power-target-bad:
	@mkdir -p $(POWER_OUT)/target_bad
	@status=0; \
	for case in $(POWER_TARGET_CASES)/*/; do \
		name=$$(basename $$case); \
		log=$(POWER_OUT)/target_bad/$$name.log; \
		pending=/dev/null; [ -f $$case/pending ] && pending=$$case/pending; \
		python3 scripts/power_target.py --csv $$case/engine.csv --baseline $(POWER_TARGET_CASES)/baseline.csv \
			--pending $$pending > $$log 2>&1; \
		code=$$?; \
		if [ $${name%%_*} = good ]; then \
			if [ $$code -eq 0 ]; then echo "pass $$name: accepted"; else echo "FAIL $$name: refused (exit $$code)"; status=1; fi; \
		elif [ $$code -eq 1 ] && grep -qF -f $$case/expected.txt $$log; then \
			echo "pass $$name: refused with '$$(cat $$case/expected.txt)'"; \
		else \
			echo "FAIL $$name: exit $$code without '$$(cat $$case/expected.txt)'"; status=1; \
		fi; \
	done; \
	exit $$status
