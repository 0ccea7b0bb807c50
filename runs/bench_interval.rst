Output interval at the full input rate
======================================

The first passing build of the bench printed ``FIGURE output_interval_cycles
40.669`` in the workload run, against the goal of at most 40 cycles. Latency
rose within each line (from about 60 to 126 cycles) and did not come back.
There were two causes.

* Each lane of the workload case carried one spare absolute sample pair in
  the middle of a line, so that all lanes had the same word count. A pair
  takes two word slots for one sample, so the trigger samples of a line
  arrived 40.24 cycles apart on average.
* History words are written only in the free cycles of running frames. Before
  a line's first frame every cycle is free and a sample is written at once;
  once frames run it can wait up to about 48 cycles for its lane's write. The
  first frame of a line was issued as soon as its data were written, so each
  later frame fell behind by part of that wait until the line had absorbed
  all of it.

Fixes: the case generator puts the spare pairs on the first samples of a line
that need none, and a line's first frame is issued 56 cycles after its
condition first holds, which moves the whole wait to the line start. Frames
at the full rate then follow exactly 40 cycles apart.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - output_interval_cycles (workload)
     - 40.669
     - 40.000
   * - latency_cycles (largest over all runs)
     - 126
     - 124 (recorded by sign-off, bench check)

The sign-off bench check of ``kahayan_rbf`` now passes all eight runs, 12 of
12 items. The runs took 44 s together on a loaded machine, over the 40 s that
the sign-off bench check asks for. About half of every run is the ring
writing a 1,024-word line record, so fewer record loads across the cases is
the next saving.
