Runs
====

``runs.csv`` holds one row per stage of every run that decided something: the run, the commit of its inputs, the level,
the stage reached, worst setup slack at SS and its total, worst hold slack, global-route overflow, router violations and
cell area. Slack figures come from the flow's own reports unless the stage is ``signoff``. The tile runs of b561f9d were
made from its working tree, whose layout scripts were committed in 9da78cd. The ``ci-dry`` rows are the CI run of a clean
clone of 9ecb2ca at four threads, whose checks are the ones of ``make ci``.

The ``eco-1`` row is ECO 1's stage on engine-route-11 (flow slack at both corners, router violations, cell area), and
``eco-signoff-1`` the sign-off of the top as ECO 1 changed it (``signoff/wgrad_engine_eco.toml``, named
``wgrad_engine-eco1`` in ``signoff.csv``).

The ``power-route-*`` rows are power recovery 1 (``runs/power_1.rst``): ``recover`` is the flow's own timing after
the recovery stage, ``electrical`` the flow's own timing after the top's electrical ECO stage (power-route-5), and
``signoff_slack`` sign-off's slack check alone (``signoff run --only power,slack``, ``--only slack`` or, for
power-route-5 and -6, ``--only slack,electrical``), with no total. The power figures of these runs are in
``runs/power_1.rst``. Power-route-6 is a trial: its commit holds the flow, and its settings, which differ from the
committed ones, are given in ``runs/power_1.rst``.

``signoff.csv`` holds the figures of the last whole sign-off run of each level; ``signoff run --record`` writes it, and
sign-off's record check compares later runs with it.

Each ``.rst`` file records one run: its failing paths or report lines, the diagnosis, the fix and the figures before and
after.

The ``rate-*`` rows are release 1.3 (``runs/release_1_3.rst``): ``rate-route-1`` the first layouts under the transition
limits, ``rate-tile-t1`` to ``-t3`` tile trials on c48573d with a setup margin of 25 on global routes, the repair's
area-for-period setting at 20, and both (settings given in the record), ``rate-route-2`` the layouts with the setup
repair on the extracted wires, and ``rate-route-3`` the top with the reset bypass cells held from the floorplan, which
is the release layout together with the tile of ``rate-route-2``. The figures of the ``final`` and ``recover`` rows are
the flow's own final report, after the whole flow.
