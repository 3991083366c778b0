Mutants 2: internal probes for the three survivors
==================================================

The three survivors of the first draw (Mutants 1), and the one that the draw at C = 5 added, change nothing at the
engine's ports. We applied each by hand to a copy of the RTL and ran sign-off's twelve bench runs on it without the new
probes. All twelve pass on every copy, the tile 4 copy with the RTL's tile latency assertion taken out, as sign-off's
mutant runs leave assertions out. No test at the ports can see these faults, so the bench now looks inside the engine:

==================================================  ========================================================  ======
Survivor                                            Probe added to the bench                                  Copy
==================================================  ========================================================  ======
reset_sync.sv:11, first synchronizer stage stuck 1  each of the four reset synchronizers releases at exactly  caught
                                                    the second edge of its clock after its reset input rises
wgrad_tile.sv:44, product valid of tile 4 stuck 1   every tile's ps_valid equals tile 0's in every cycle      caught
wgrad_tile.sv:74, output-gradient clock gate on     each tile's output-gradient clock pulses at exactly the   caught
                                                    edges that follow an op_ctrl word with load_dy or shift
accum_channel.sv:106, low word loads for entry      each channel's low-word register loads at exactly the     caught
9K - 1 (channel 2, C = 5)                           edges at which its sum stage holds a valid, even entry
                                                    that has a partner
==================================================  ========================================================  ======

The mutated copies are the bad inputs in ``tests/cases/bench_bad``, and ``make bench-bad`` applies each and expects
its failure. The reset copy also mutates the register-side synchronizer, so that the axil_clk half of the probe is seen
to fail too. The low-word copy mutates the gate of every channel, whereas sign-off's mutant changes channel 2 alone.
One more patch there adds an idle cycle between passes, and is the bad input of the rate runs' check
that ACTIVE equals TAPS when the source offers what a pass needs. On the work tree named below all five failed as
expected:

::

    BENCH FAIL at 9.450 ns: u_core_reset_sync (rst_n on clk) released at clock edge 1 after its reset input rose, expected edge 2
    BENCH FAIL at 11.295 ns: u_axil_reset_sync (axil_rst_n on axil_clk) released at clock edge 1 after its reset input rose, expected edge 2
    BENCH FAIL at 14.850 ns: tile 4: ps_valid is 1 while tile 0's is 0
    BENCH FAIL at 4.275 ns: tile 0: output-gradient clock pulsed with neither load_dy nor shift set
    BENCH FAIL at 258.075 ns: channel 2: low-word register loaded for entry 80, which has no partner
    BENCH FAIL at 2927.385 ns: rate (idle phase 0 of 16): ACTIVE 2919 differs from TAPS 2880, so passes had idle cycles (0.938 beats a cycle offered, 0.833 needed)

In the tile 4 copy the RTL's own latency assertion fires as well, 1.8 ns after the probe. The gate copy fails in all
eight tiles, and the low-word copy in all five channels (channel 4 one cycle later, as it is the shared channel).

Where the probes run
--------------------

The probes are built only with ``INTERNAL_PROBES``, which ``make test``, ``make test-channels`` and ``make bench-bad``
define. Sign-off's bench may not reach inside the design, and its mutant and gate-level runs simulate flattened or
synthesized copies in which these names do not exist, so it builds the bench without them. Its figures below therefore
still count the three as survivors. What changed is that the project's own runs now catch them.

Sign-off's mutant check
-----------------------

We ran lock, design, bench, coverage and mutants at both levels, four jobs each, on the work tree of 2026-12-23 with
CHANNELS = 5. An uncommitted rework of the input stream was in progress and changed between the two runs:

=====  ===============  ===============  ===========================================================
Level  All modules      Control logic    Survivors
=====  ===============  ===============  ===========================================================
top    28 of 30 (93%)   19 of 20 (95%)   reset_sync.sv:11, wgrad_tile.sv:44 (tile 4), accum_channel.sv:106
tile   30 of 30 (100%)  19 of 20 (95%)   wgrad_tile.sv:74
=====  ===============  ===============  ===========================================================

Both levels pass the bars of 26 and 14, and lock, design, bench and coverage passed at both.

The top's third survivor is new. It is ``~stage_unpaired[SUM_STAGE]`` stuck at 1 in the enable of the low-word clock
gate of channel 2's accumulator, which Mutants 1 does not list at C = 4. The low-word probe above catches it in the
project's runs. Sign-off still counts it, because its bench is built without the probes, and we did not run its
mutant check again for this. Its lock, design and bench checks passed with the extended bench.

The low-word survivor
---------------------

With the fault, the low-word register also loads the sum of entry 9K - 1 when K is odd, because that entry is even. The
enable sees the unpaired flag at the sum stage once in every pass of such a job, first pass included, and never when K
is even. Nothing reads the value loaded. Entries reach the sum stage in index order and entry 9K - 1 is the last of its
pass, so the next entry there is entry 0 of the next pass or of the next job. Entry 0 is even and has a partner, so it
loads the register again before entry 1 writes the word back. A core reset clears the entry pipeline, and the next job
again starts at entry 0. The drain takes entry 9K - 1 from the accumulator register and never reads the low word. The
fault costs one extra load per pass and channel, which changes power alone.

We checked this on a copy with the fault in every channel and a monitor of channel 2 in a scratch copy of the bench.
All twelve of sign-off's runs, the rate runs at full rate, idle one cycle in 9 and with 5% gaps, and each generated case
at C = 5 run on its own (``carry``, ``k9``, ``k11``, ``k21``, ``rate``, ``small``) passed. The monitor saw:

================  ==============  ===============  ===============================  ===================
Run               Unpaired loads  In a first pass  Reloaded by entry 0 after        Odd write-backs of
                                                                                    the unpaired sum
================  ==============  ===============  ===============================  ===================
``odd_k``         7               3                6, after 1 or 444 cycles         0 of 406
``backpressure``  2               1                1, after 164 cycles              0 of 836
``reset_start``   357             119              356, after 1 cycle or more       0 of 18,564
================  ==============  ===============  ===============================  ===================

In each run the one load without a reload was the last pass of the run's last job. In ``odd_k`` entry 80 of the first
k9 pass is at the sum stage in cycle 286 and entry 0 of the second pass loads the register again in cycle 287.

Not checked
-----------

- The probes ran in the two-state builds of the make targets at C = 2 to 5, and in four-state simulation on five runs
  (``taps``, ``reset_core``, ``reset_axil`` and the rate run idle one cycle in 8 and with 5% random gaps), not on
  netlists. The low-word probe ran in four-state simulation on ``odd_k``, ``special``, ``taps``, ``workload``,
  ``backpressure``, ``reset_core``, ``reset_axil`` and the rate run with 5% gaps, and failed there on the low-word copy
  as in two states.
- The low-word probe takes the entry index and the last entry from the accumulation's own registers. A fault in those
  would move the expected loads with the actual ones, and is left to the checks at the ports.
- The reset probe covers functional mode only, since the bench holds test_mode at 0.
- The tile 4 copy holds the product valid low during reset, whereas sign-off's mutant holds the flop at 1 throughout.
