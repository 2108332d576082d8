Reference model
===============

``model/vfe.py`` is the reference model of the whole of ``vfe_top`` in the ``core_clk`` domain. It
takes the four down-converter streams and the two equalizer phase-error inputs at the pins, and gives
every ``eqR_`` output at the pins, cycle by cycle, with each branch's peak reports and lock changes. It
holds no arithmetic of its own. Each unit is the unit model of its chapter, and the top model only
supplies the register stages between them and the cycles at which each unit sees its inputs.

Structure
---------

.. list-table::
   :header-rows: 1

   * - part of ``vfe_top``
     - model
     - stepped
   * - pilot loop (NCO, sine/cosine, rotator, detector, filter)
     - ``pilot.run_loop``
     - once over the whole stream before the run, sample by sample with each sample's input cycle
   * - timing loop (interpolator, NCO, detector, filter, symbol counter)
     - ``timing.TimingLoop``
     - per cycle; a cycle without input or pending work only advances its cycle count
   * - field-sync correlator
     - ``correlator.Correlator`` in ``BranchCorrelator``
     - per on-time sample, at the cycle of its ``level_valid``, with the window result and the
       parity placed at their RTL cycles
   * - delay buffer, peak age, branch registers
     - ``branch.DelayBuffer``, ``branch.PeakAge``, ``branch.BranchRegs``
     - per cycle, skipping idle cycles of the delay buffer
   * - time base, combiner, phase tracker
     - ``receiver.Receiver``
     - per cycle
   * - port, branch and edge-strip registers
     - ``vfe.Branch`` and ``vfe.Vfe``
     - per cycle

The pilot loop has no feedback from the rest of the design, so it runs ahead over the whole stream.
Every other unit sits in a loop (the timing loop with the correlator's alignments, the delay buffer
with the time base) and is stepped in cycle order. The whole run is one pass over the cycles.

The correlator model works symbol by symbol and reports a window five symbols after its last lag.
``BranchCorrelator`` hands each on-time sample to it in the cycle of the sample's ``level_valid``
(7 cycles after the sample is on the ``t2_`` ports), which is where the RTL's search, running maximum
and parity take it. It takes the window result from the model at once and applies it at the edge of
``report_event``, 44 cycles after the level stage of lag 511, so ``peak_valid`` and ``align_valid``
leave the correlator 52 cycles after that lag's on-time sample, and ``locked`` changes with them. An
``acquire`` in the same cycle or earlier drops the result. The field parity reaches the delay-buffer
markers two cycles after its decision is done and waited for, as ``parity_valid`` and the branch's
parity register give it.

Time base and register stages
-----------------------------

The model counts cycles of ``core_clk``. Cycle 0 is the first cycle after the synchronized core reset
is released, so every register holds its reset value in cycle 0 and first loads at the edge that ends
it. A value "at the pins in cycle c" is the value that the edge ending cycle c samples, or that a
register drives from edge c on.

The register stages are those of the chapters and of the port and edge-strip registers in
``vfe_top.sv`` and ``vfe_branch.sv``, which were read for their register stages only:

.. list-table::
   :header-rows: 1

   * - path
     - cycles
   * - ``dcK_`` pin to the pilot loop's ``in_valid`` (top port register, branch input register)
     - 2
   * - pilot loop ``in_valid`` to ``rot_valid``
     - 16
   * - time base output to the delay buffer and the correlator's ``acquire`` (edge strip, branch input
       register)
     - 2
   * - branch unit outputs to the receiver (branch output register, edge strip)
     - 2
   * - correlator ``peak_valid`` to the branch pins (held result, output register)
     - 2
   * - ``eqR_phase_err`` pin to the phase tracker
     - 1
   * - phase tracker output to the ``eqR_`` pins
     - 1

The edge-strip registers reset ``peak_age`` to 0, the branch pins to 4095, and the model keeps both.

Inputs and outputs
------------------

A case written by ``model/gen_cases.py`` (``NAME.streams.hex`` and ``NAME.figures.hex``) is read the way
the testbench reads it. Stream K takes file stream ``source`` of its figures, and its sample n is at the
``dcK_`` pins in cycle ``epoch + start + 4 n + floor(n / slip)`` (no slip term when ``slip`` is 0).
``epoch`` is the cycle at which the testbench starts the streams, 0 by default.

Register writes are given as (cycle, target, address, data) with the cycle from which the datapath uses
the new value. For a branch that is 2 cycles after ``rb_req`` at the branch pins, for the top 1 cycle
after its request. By default ``FIELD_SEGMENTS`` = 4 is written to every branch in cycle 2. The
configuration path itself (``cfg_handler``, the crossing and the register bus master) is not modelled,
because its timing against ``core_clk`` depends on the phase of ``ctrl_clk``.

The equalizer's phase errors are given per receiver as a map from pin cycle to error, or as a function
that is called in every cycle with the previous cycle's ``eqR_`` pins, so a decision-directed phase
detector can close the loop as the testbench does.

.. code-block:: text

   python3 model/vfe.py --case tests/cases/workload --out build/model/workload [--epoch E] [--cycles N]

writes three files into the output folder: ``eq.txt`` (receiver, cycle, I, Q, segment sync, field sync
of every ``eqR_valid``), ``peaks.txt`` (branch, cycle, found, lag, phase, gain, age of every
``peak_valid`` at the branch pins) and ``locks.txt`` (branch, cycle and new value of every change of
``locked`` at the branch pins). From Python, ``vfe.run_case(prefix, epoch, cycles, writes=...,
phase_errors=...)`` returns the model with its trace, which also holds every branch pin change, the
``tb_`` controls at the branch pins, the rotated samples and the T/2 samples with their labels.

What is exact
-------------

Everything in the ``core_clk`` domain that the pins and the branch ports show is modelled bit for bit
and cycle for cycle from reset on: the ``eqR_`` outputs and markers, the strobes, loads and acquisition
strobes of the time base, and every branch port (samples, markers, pointers, window results, peak age,
lock). These are not modelled:

- the ``ctrl_clk`` domain, the crossing and register reads, including ``CORR_WINDOW`` readbacks and their
  ordering against the correlator's SRAM accesses;
- a write to ``PILOT_FREQ_LO``, ``PILOT_FREQ_HI`` or ``PILOT_GAIN`` after the streams have been loaded,
  since the pilot loop runs ahead (the model refuses it), and ``BR_CTRL`` [0] changes likewise;
- a core reset after cycle 0;
- the content of delay-buffer words that were never written, which the model reads as 0 and the RTL's
  memory model as unknown.

Checks against the RTL
----------------------

Two scratch harnesses in Verilator, with the kit's clock-gate cell and the behavioural SRAM models,
compared the RTL with the model. The first drove each ``vfe_branch`` alone with the streams of a case,
through a stand-in for the top's port register, and with the ``tb_`` controls that the model's time
base gave, and compared every branch pin, every rotated sample and every T/2 sample with its labels.
The second drove ``vfe_top`` at its pins, wrote ``FIELD_SEGMENTS`` = 4 to every branch through the
``cfg_`` link, sent random phase errors (one cycle in 40 on average, -30 to 30) on both equalizer
ports from 40,000 cycles after the streams start, and compared every ``eqR_`` sample, every change of
the branch pins that the top uses and every ``tb_`` control at the branch pins. The model took the
register writes at the cycles at which the RTL's register bus performed them. Cases other than the
workload were generated into the build folder.

.. list-table::
   :header-rows: 1

   * - case
     - level
     - cycles
     - compared
     - result
   * - workload
     - branch
     - 262,000
     - per branch 64,404 rotated samples, 42,934 T/2 samples, 140,000 to 152,000 pin changes
     - equal
   * - lock_loss
     - branch
     - 495,500
     - per branch 123,705 rotated samples, 82,471 T/2 samples, 284,000 to 289,000 pin changes
     - equal
   * - workload
     - top
     - 262,000
     - 43,646 and 43,645 ``eqR_`` samples, 97,000 to 109,000 pin changes and 43,650 to 43,902
       ``tb_`` controls per branch
     - equal
   * - drift, dead_antenna
     - top
     - 259,000
     - 43,155 and 43,157 ``eqR_`` samples per receiver
     - equal
   * - lock_loss
     - top
     - 498,600
     - 83,091 ``eqR_`` samples per receiver, lock lost and found again in two branches
     - equal
   * - window_edge
     - top
     - 299,000
     - 49,811 and 49,810 ``eqR_`` samples, two windows per branch not found at a window edge
     - equal
   * - delay_edge
     - top
     - 262,100
     - 43,675 ``eqR_`` samples per receiver, three acquisition strobes from the time base
     - equal

Runs that go on about 3,000 cycles past the end of the streams, until the reference buffer's gap
leaves its bounds, stop the RTL on the time base's assertion that no load goes to a requested branch.
Up to that cycle the model and the RTL agree, including the decision that stops requesting the
reference and loads it at home.

Speed
-----

The workload (258,000 cycles, six fields of 4 segments) takes about 75 s on one core. The pilot
loops take about 3 s of it and the two receivers, which are stepped in every cycle, about half of the
rest. The RTL in Verilator runs the same cycles in about 11 s.
