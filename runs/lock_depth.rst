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

From a depth of 36 the four rank ports carry a beat in every cycle of the window, and the figure sits within 0.4% of
the bound of exactly 2.0 that the ports set. What remains above 2.0 is the insertion engine's bucket reads for the
few chains that a half-full table produces, which take beats from the same ports. No depth can bring the figure below
2.0, so the goal of at most 2.0 stays open with its figure.

The top is over its planned 16,000 cells at every depth (about 36,000 at 32, and each entry costs about 300 cells),
so the rule "nearest the planned size" picks the smallest depth that still carries the workload. ``LOCK_DEPTH`` is set
to 36, the smallest depth at which the rank ports saturate. A depth of 30, which the sizing rule alone would give,
loses 6% of the rate.
