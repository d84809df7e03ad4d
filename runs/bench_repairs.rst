Bench runs of the register port, idle and undo mends
====================================================

Three faults of the RTL were found against the interface and mended in commits 0bb026a, 4b6598d and 1c4e96f. For
each one the testbench gained a test, written from the interface, that fails on the RTL of commit a8a19e1 and
passes on the mended RTL, and ``make bench-bad`` plants each old fault back into the mended RTL and must see its
run fail.

.. list-table:: Faults, tests and runs
   :header-rows: 1

   * - Fault
     - Test (run)
     - RTL of commit a8a19e1
     - Mended RTL
   * - ``STATUS.idle`` read 1 while an answered PUT's slot write stood at a stalled rank port, and a block reset
       made then lost the pair
     - A PUT of a new rank 2 key answered while ``rank2_req_ready`` is held low, STATUS polled until idle, a
       block reset at idle that keeps the DRAM contents, then a GET of the key (block_reset). Every STATUS read of
       any run is also checked against the rank ports
     - ``STATUS.idle read 1 while the slot write of an answered PUT stood at rank port 2`` and ``GET of key
       99aa67b8310456c5 after a block reset at STATUS.idle answered MISS, expected HIT``
     - passes
   * - A second core reset during the undo of an open chain dropped the undo write, since the chain's record was
       freed when the write was issued
     - TABLE_BITS 6, seeds 0x0badcafe and 0x12345678, rank 0 full, read latency 40: a core reset at the engine's
       first write, a second one 6 to 16 cycles after its release, with one chain and with two on rank 0
       (core_reset)
     - ``slot 0 of bucket 46 holds key 3dfc38973ae5ef5e after two core resets, not the displaced key
       108bb2e8db5e7473``, in 4 of the 10 cuts
     - passes
   * - The core used ``reg_write``, ``reg_addr`` and ``reg_wdata`` straight from the pins, before the budget let
       them settle
     - Every access drives ``reg_req`` 0.7 ns and the other three 4.7 to 4.9 ns after the ``mgmt_clk`` edge;
       writes of SEED_A and SEED_B and a read of ID launched from another access's pins (registers)
     - ``access with late address and data: register 0x00 reads 1edc6f41, expected 48505541``; every run that
       uses the register port fails
     - passes

On the RTL of commit a8a19e1 every run that uses the register port fails first on the third fault, so the first two
rows were read on a copy of that RTL with only the register port mended. The second fault shows only at some gaps
between the two resets (gap 8 with one chain, 8 and 14 at the second write, 14 at the third), so the run sweeps
ten gaps around them, and a later timing change in the RTL could move the fault outside the sweep.

The first form of the undo mend (commit c696b38) held a silent chain's record in a new chain table state until the
rank's credit came home. It passed these runs, but sign-off's rtl check on its layout (final 88430fb6) found 61
registers of the RTL without a partner in the netlist and 7 of 274 outputs differing, while equiv and the 24
gate-level runs passed, and the cause was not found. The check passes on the synthesized netlists of commit
a8a19e1 and of the second form, in which the sequencer raises ``unwound`` only once the rank's credit is home
(commit 4b6598d), and the tests above pass on both forms.
