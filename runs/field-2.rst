field-2: the field runs on the RTL of release 1.1
================================================

``make field-runs`` ran the three 313-segment runs on the RTL frozen at 6d921cb (checkout at commit
26064f5), with the timing loop's latency of 10 cycles, the T/2 output 8 cycles after the completing
input, the folded sine/cosine generators and the iterative vectoring unit.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - worst waveform block (level rms)
     - timing loop, rms error over 942 segments (symbol)
   * - ``field_fast`` (+200 ppm)
     - fail, two blocks over 0.45
     - 0.481 (receiver 1, field 3; 0.482 on release 1.0's RTL)
     - 0.054 to 0.063
   * - ``field_slow`` (-200 ppm)
     - pass
     - 0.416
     - 0.055 to 0.061
   * - ``field_dead`` (one dead antenna)
     - pass
     - 0.396
     - not read for this record

::

    field_fast: FAIL, 12593676 cycles, 339 s of CPU
      BENCH ERROR 97283057.1 ns rx1: field 3 symbols 192000+: 0.481 of a level rms from the transmitted waveform
      BENCH ERROR 97283057.1 ns rx1: field 3 symbols 192256+: 0.454 of a level rms from the transmitted waveform
    field_slow: PASS, 12598592 cycles, 351 s of CPU
    field_dead: PASS, 12594570 cycles, 335 s of CPU

The two blocks that miss are the same as in field-1, within 0.001, so the area recovery neither caused
nor cured the miss. Every branch pulls in within 4 segments from a quarter symbol, as in field-1.
``field_fast`` stays listed in ``signoff/pending``.
