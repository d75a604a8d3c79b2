Bench and mutants
=================

We run the bench and the mutation check through the sign-off tool, as CI does, with ``signoff run signoff/dessiatine.toml --only lock,design,bench,mutants``.
The last run was on the RTL of commit ``d0b1e8f`` and its successors, which change no RTL.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        17 of 17 items passed, 33 s
   PASS  mutants      2 of 2 items passed, 216 s
   figures: bench_samples_per_cycle=1 bench_latency_cycles=17

The mutation draw caught 30 of 30 mutants over all modules and 19 of 20 in control logic.
The survivor inverts the case match of the correlation engine's setup state in the logic of ``order_i``, which is rewritten in the second streaming cycle and first read eleven stages later, so no port can show it.

Bridge ordering
---------------

The first complete bench run failed in ``axi``:

.. code-block:: text

   [7478.725 ns] FAIL read address taken at 7468.857 ns, before the B handshake of the write presented with it at 7473.741 ns

The interface note then said that the slave takes one address at a time, while the bridge takes a write and a read address presented in the same cycle together and serves the write first.
Both are legal AXI4-Lite, and the read still returns the written value, so we settled the interface note on the bridge's behaviour.
The bench now checks that both addresses are taken on one edge and that the read is answered after the write's B handshake.

Earlier survivors
-----------------

The first draw left four survivors, each answered by a bench change rather than an RTL change.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - ``~test_mode`` stuck at 1 in the leg B enable of the clock switch
     - the ``test_mode`` run, with both converter clocks running
   * - a reset term of the valid shift in ``branch_gen``
     - outputs held at zero from the sixth core edge of every ``rst_n`` until ``run`` is set again
   * - a saturation constant bit in ``branch_gen``
     - samples driven within 2,048 of both saturation limits with a table scaled by 1.42
   * - a bit of a cubic partial product in the correlation engine
     - correlations over the workload capture (N = 1,024) and over samples searched for boundary products, every result compared on all 128 bits
