Mutants of the testbench
========================

Run M1 (commit f8ec4cd) ran ``signoff run signoff/roi_top.toml --only
mutants,coverage``. Coverage passed. Mutants failed both draws::

    FAIL  mutants      1 of 2 items passed, 660 s
            fail all: 80 % (at least 85), 24 of 30 caught

Survivors included window bounds compared in one quadrant only, a commit
during decode, the packer's flush of a partial last group, the lane outputs
during a link reset, and the slot manager's pointer of completed reads.
Each quadrant and lane is a separate instance, so a mutant drawn in one of
them is caught only by stimulus that differs per quadrant.

Two runs were added (commit fbd5464): ``windows``, with different settings
in every quadrant, windows at every bound, reversed and empty windows,
partial last groups, and commits and pedestal loads during decode; and
``read_order``, with queue order after a reset and a held lane whose tag
queue is full. The lane monitor now requires ``lane<q>_data`` and
``lane<q>_last`` to be 0 during a link reset, as the interface specification
states. Run M2 caught 28 of 30 over all modules and 17 of 20 in control
logic, against bars of 26 and 14.

Of the five survivors left, four change nothing at the outputs (a clock
enable that is only wider, a write to a result lane that the packer never
reads, a FIFO entry written while both pointers are cleared, and a term that
is always true together with another), and one is a tag queue overflow that
the credit rule of the slot manager now makes unreachable.

The ``read_order`` run also showed a fault in the first slot manager, which
returned a read credit with ``rd_done``: with a lane held and short frames
read ahead of their output, a third tag was dropped and later frames were
never delivered. Credits now return with each frame's last output word.

Partition draws
---------------

The partition's own sign-off run draws its mutants from the partition's RTL
and tests them through the top's bench, with the partition at ``dut.u_quad0``.
In run P8 (commit 59f259c) the partition's configuration listed only the
workload run, and 22 of 30 mutants over all modules were caught, against a
bar of 26. The partition now takes all twelve runs of the top's bench, and
run M3 (commit a7689b6, ``--only design,bench,mutants,coverage``) caught 28
of 30 over all modules and 17 of 20 in control logic, with one proved
equivalent. Coverage passes.

Five survivors are left and are listed here as weaknesses of the bench:

- ``u_ingest.frame_delayed`` never reset. The register is loaded before it
  is read in every frame, so no run sees its reset value.
- ``calibrate_busy`` inverted or stuck at 1 in the decode branch's clock
  enable. Both keep the branch clock running longer, which changes power
  and not function. No run measures the clock enable.
- ``in_reset`` stuck at 1 at the memory bank gates, which then stay open,
  also a change of power only.
- In the reader's command queue, the test for an empty queue stuck at 1.
  With at most one command waiting in every run the two entries behave the
  same, so no run fills the queue while a slot starts. A run that queues two
  read commands for one partition during a start would catch it, and none
  exists yet.

Slot manager clock gates (run M4)
---------------------------------

The slot manager's clock gates (commit 1a5a282) change the text from which
its mutants are drawn. Run M4 (``signoff run signoff/roi_top.toml --only
mutants``, on that RTL) passed both draws: 28 of 30 caught over all modules
and 19 of 20 in control logic, against bars of 26 and 14. Three mutants
were proved equivalent, one of them the new gate enable of slot 0 stuck at 1,
which only keeps that slot's clock running. Bench and coverage pass on the
same RTL, and so does the four-state reset simulation.

Three survivors are left and are listed as weaknesses of the bench:

- In a framer, the test of a waiting tag (``tag_count != 2'd0``) stuck at 1
  in the logic of ``tag_taken``.
- In the calibration, the compaction condition
  (``lane_kept[k] && result_count == p``) inverted, in one quadrant.
- In the pedestal unit, ``|capture_entry`` stuck at 1 in the pedestal
  memory's enable, which keeps the memory enabled longer: a change of power
  that no run measures.
