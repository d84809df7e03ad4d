Lock table depth
================

The lock table holds ``LOCK_DEPTH`` entries, and dispatch keeps four of them free for chains. The first workload run
at the planned depth of 32 measured 2.067 cycles per probe, with the table at its 28 usable entries nearly all the
time and the rank ports idle 3% of the cycles. The table, not the ports, was setting the rate.

The workload and random runs of the top-level testbench were repeated with only the default of ``LOCK_DEPTH`` changed
(bench ``+test=workload``, seed 1, and ``+test=random +seed=2``; RTL of commit 781bd5a, built with Verilator as the
sign-off bench does).

.. list-table:: Rate against depth
   :header-rows: 1

   * - ``LOCK_DEPTH``
     - workload cycles per probe
     - rank ports busy
     - entries in use (mean, most)
     - random cycles per probe
   * - 30
     - 2.117
     - 94 to 95%
     - 24.9, 26
     - 2.441
   * - 32
     - 2.067
     - 97%
     - 26.7, 28
     - 2.398
   * - 34
     - 2.039
     - 98%
     - 28.7, 30
     -
   * - 36
     - 2.008
     - 100%
     - 30.9, 32
     -
   * - 38
     - 2.006
     - 100%
     - 32.7, 34
     -
   * - 40
     - 2.002
     - 100%
     - 34.6, 36
     - 2.147
   * - 48
     - 2.001
     - 100%
     - 42.8, 44
     - 2.132

That single run per depth read the ports as saturated from a depth of 36, and ``LOCK_DEPTH`` was first set to 36.
The runs over many seeds below show that this was wrong.

Rate over seeds
---------------

The workload run was repeated over many seeds at several depths, with the lock table's and the rank ports' use
counted in every cycle of the bench's window (``scripts/diag/rate_seeds.py``, added in commit 4c6634f, on the RTL
and bench of commit a8a19e1). The script changes the depth or the preload in a copy of the RTL only, and runs
``+test=workload +seed=N``. Cycles per probe are the window's cycles over its 3,200 responses. A rank port counts
as busy in a cycle in which it takes a beat or a request. An entry's hold runs from the cycle that sets it to the
cycle that clears it.

.. list-table:: Workload rate over seeds
   :header-rows: 1

   * - ``LOCK_DEPTH``
     - Preload
     - Seeds
     - Cycles per probe (min, median, max)
     - Chains in a run
     - Entries in use (mean, most)
     - Idle beat cycles per rank and window
     - Engine beats per rank and window
     - Entry hold (mean cycles)
   * - 36
     - 50%
     - 1 to 60
     - 2.0069, 2.0145, 2.0256
     - 0 to 3
     - 30.7, 33
     - 45.4
     - 2.0
     - 31.0
   * - 36
     - 25%
     - 1 to 60
     - 2.0041, 2.0122, 2.0222
     - 0
     - 30.7, 32
     - 39.9
     - 0
     - 31.0
   * - 40
     - 50%
     - 1 to 20
     - 1.9997, 2.0022, 2.0078
     - 0 to 4
     - 34.7, 37
     - 4.7
     - 2.2
     - 34.8
   * - 42
     - 50%
     - 1 to 60
     - 1.9988, 2.0009, 2.0038
     - 0 to 4
     - 36.7, 39
     - 0.9
     - 2.3
     - 36.8
   * - 44
     - 50%
     - 1 to 20
     - 1.9994, 2.0006, 2.0100
     - 0 to 4
     - 38.7, 41
     - 1.3
     - 2.5
     - 38.7
   * - 48
     - 50%
     - 1 to 60
     - 1.9984, 2.0009, 2.0025
     - 0 to 4
     - 42.7, 45
     - 0.1
     - 2.1
     - 42.8

At a depth of 36 the lock table sets the rate. Dispatch may use 32 entries, and a request needs six free entries
to take its two. At one probe every 2 cycles one entry is set in every cycle, so by Little's law the mean in use
equals the mean hold of 31.0 cycles (GET 14.4, PUT 56.2, DELETE 55.0). Too little work is then queued ahead of
the lanes, and each rank port goes without a beat in 0.70% of the cycles. Those cycles make up 45.4 of the 47.0
cycles by which a window exceeds 2 cycles a response, and the engine's chain reads take about 2 beats of each
rank in a window. With a preload of 25% no chain forms, and the figure still reads 2.004 to 2.022.

From a depth of 42 the ports carry a beat in all but about one cycle of a window, and the extra entries are held
by probes that wait for their port, so the hold grows with the depth. What remains above 2.0 is the engine's
bucket reads for the few chains of a half-full table, which take beats from ports that are already full, and the
ends of the window. Depths 42 and 48 give the same median, so ``LOCK_DEPTH`` is set to 42, the smallest depth at
which the rank ports saturate. One run at depth 44 (seed 19) read 2.0100 with entries free, and its cause has not
been traced.

With the depth set to 42 and the RTL and bench of commit 8cfcfa0 (the register port, idle and unwind mends, and the
bench's new tests), ``scripts/diag/rate_seeds.py --seeds 1-60`` reads 1.9984, 2.0008 and 2.0044 (min, median, max),
with 17 of the 60 seeds at 2.000 or less, 0 to 5 chains in a run, about 1.2 idle beat cycles and 2.4 engine beats a
rank and window, and a mean entry hold of 36.75 cycles. The sign-off bench run of the same commit reads 1.9988
(3,200 responses in 6,396 cycles), which meets the goal. Over the seeds the goal of at most 2.0 is missed by up to
0.22%, because the chains' bucket reads take beats from ports that already carry one probe every 2 cycles.
