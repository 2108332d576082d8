eco1-unit-1: the unit benches on the RTL of ECO 1
=================================================

ECO 1 adds the gear shift to the timing loop (Timing loop, Gear shifting). The unit benches now come
as part of the ECO's patches, so ``make eco1-src`` copies them with the RTL and the model and patches
all three. The timing bench drives the new ``lock_lost`` input and compares the loop filter's error
strobe, integrator load and gains with the patched model in every cycle. It also keeps its own count
of the errors since the last hold, which must give the programmed gains on the first 32 errors and
the tracking gains from the 33rd on. The vectors take the gear through every mode change of the
plan's table on a closed-loop 8-VSB stream, and then through holds at and around every count in a
denser section. The other five benches are unchanged, and run from the copy as well, since the copy
is the design that ships. The notes of the unit benches list what each bench covers.

The runs were made on commit 4f0a0ab::

    make eco1-unit-tests                                             # seed 1
    make eco1-unit-seeds UNIT_SEEDS="2 3"                            # every bench
    make eco1-unit-seeds UNIT_SEEDS="4 5" UNIT_BENCHES=timing
    make eco1-unit-negative
    make unit-tests                                                  # release 1.1, unchanged

Every bench passed at every seed, and ``make unit-tests`` on release 1.1 gave the same figures as
before. At each seed the timing run takes about 50 s, most of it in the generator, for 1.68 million
cycles. The five other benches gave the same figures as on release 1.1.

.. list-table:: Timing bench on the patched RTL
   :header-rows: 1

   * - seed
     - samples
     - switches (33rd errors)
     - errors on the tracking gains (saturated)
     - gear cleared by a lost lock, load, reset
     - holds within one error of the switch
     - errors in a hold's cycle
   * - 1
     - 248,082
     - 74
     - 280 (189)
     - 53, 54, 15
     - 132
     - 14
   * - 2
     - 247,868
     - 89
     - 321 (211)
     - 61, 61, 8
     - 137
     - 26
   * - 3
     - 248,689
     - 79
     - 310 (224)
     - 52, 58, 18
     - 134
     - 18
   * - 4
     - 247,831
     - 67
     - 253 (137)
     - 68, 56, 11
     - 142
     - 18
   * - 5
     - 248,321
     - 83
     - 301 (186)
     - 55, 60, 12
     - 137
     - 25

The longest run on the tracking gains is 26 errors (13 segments) at every seed, because it comes from
the stream's fixed schedule. The bench asks for at least 50 switches, 10 clears by a lost lock and by a
load, 3 by a reset, 20 holds next to the switch, 20 saturated errors, one error in a hold's cycle and
a run of 16 errors.

Negative runs
-------------

``make eco1-unit-negative`` ran the seven breaks of release 1.1 and four new ones in the gear of the
patched ``timing_loop``. Every bench failed on every break. Each gear break was caught by both the
model comparison and the bench's own count, at the first cycle in which the gains differ::

    negative timing-5: caught (the count compared with 30, so the tracking gains start at the 32nd error)
      UNIT timing_loop FAIL 968203 errors (126 from the gear count), 243249 samples; ... RTL assertion messages: 0
      first of the gear count: timing: cycle 480290: gear: error 32 after the last hold on gains 10 14, not 9 11
    negative timing-6: caught (a lost lock ignored, so the gear holds only on integrator loads)
      first of the gear count: timing: cycle 457481: gear: error 27 after the last hold on gains 10 14, not 9 11
    negative timing-7: caught (a hold clears the count but not the gear)
      first of the gear count: timing: cycle 626244: gear: error 1 after the last hold on gains 10 14, not 9 11
    negative timing-8: caught (the tracking integral gain not saturated, so gain_i 13 to 15 wraps to 0 to 2)
      first of the gear count: timing: cycle 1370871: gear: error 47 after the last hold on gains 15 0, not 15 15

Only the break that keeps the gear through a hold fired the RTL's own gear assertion (2,988 messages).

Findings
--------

An error in the very cycle of a hold still takes the gear from before it, because the gear flop is
cleared at the end of that cycle (14 to 26 such errors a seed on the tracking gains). The plan says
that the acquisition gains hold in every cycle of a load and in the cycle in which the lock falls.
The model does the same as the RTL, and the bench checks that behaviour, so either the plan's sentence
or the RTL should be changed. The effect is one error's step.

The assertion on m2 in ``farrow_weights`` (release 1.1) fires when an input follows a reset of 1 to 3
cycles within 3 cycles, because ``$past(mu, 3)`` looks into the reset. The outputs matched the model,
so the dense section now leaves 4 cycles without an input after each reset.

The generator prints the on-time error of the stream runs while on the tracking gains. After the
re-close at spacing 4 it read 0.159, 0.034, 0.078, 0.102 and 0.105 symbol rms at seeds 1 to 5, against
0.025 to 0.055 in the first run. At seed 1 the acquisition loop still swung by 0.1 to 0.15 symbol with a
period of about 14 segments when the switch came, 16 segments after the re-close. The model without
the gear showed the same swing. On the tracking gains the error peaked at 0.21 symbol and was still 0.1
after 13 segments. This is the model on the bench's synthetic stream (level 48), not a field run, but
the plan's statement that the transient has decayed to under 5% by the switch does not hold for it.

Not checked
-----------

The lock register and the correlator's lock that form ``lock_lost`` in the branch, the register path
of ``TIMING_GAIN`` (at the unit a write of the held value shows as no change) and scan shift of the
gear are left to the top-level runs and the scan checks. The stream runs use fields of 2 segments.
