.. ===========================================================================
.. m01_mutants.rst : mutants checks and their survivors
.. ===========================================================================

M01: mutants
============

The first mutants check ran on dc65b2c, once every bench run passed. It took
8 minutes.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 482 s
         fail all: 53.333 % (at least 85), 16 of 30 caught (3 others proved equivalent)

The control draw passed with 15 of 20. The survivors of the whole-design
draw fall into three groups. Arithmetic bits in the FFE reduction, the DFE
update, the CORDIC and the sine table change the soft bits too little for
the bench's sign-error bounds. Constants in the clip-marker compare and the
demapper's saturation need samples and bits that the vectors do not contain.
Flops that lose their reset (the output FIFO's block flag, an SRAM read
enable) show only if a reset cuts an output block. The item is listed in
signoff/pending until the bench reaches them.

M02 repeated the check on a clean checkout of b69ca67, after new bench checks:
a full-scale run with samples near and at -128 inside the data, a core reset
that cuts an output block, and every writable register read back after a
core reset. The whole-design draw rose from 16 to 18 of 30 and control from
15 to 16 of 20. The remaining survivors either change nothing at the ports
under the specification's rules (a flop that clears itself in the first
cycle of any legal reset, a clock-gate term that only costs power, the
scheduler's prefetch order) or change the soft bits by less than the bounds
(arithmetic bits, the demapper's saturation from 14 to 15).


M04: the seven surviving mutants
================================

The survivors of M03 (26 of 30 caught, control 17 of 20) were checked again
from the RTL. Each was applied by hand to a copy of the RTL and the twelve
bench runs were repeated on it. All twelve runs pass on every one of the seven
copies, as they do on the unmutated RTL, so the record of M03 is reproduced.

None of the seven can be caught by new vectors. Four change nothing at any
port under the interface rules, one (101) and one (111) are equivalent in
every cycle, and one (30) is visible at ``soft_data`` but only with a victim
step size that the bench never sets during traffic. The last is a weakness of
the bench, not of the vectors, and stays a listed miss.

====== ===================================== ===================================================================
Mutant Place                                 Verdict
====== ===================================== ===================================================================
7      ``cci_sram_2p.sv`` line 61,           Not visible at any port. With the clock running, the flop takes
       ``u_victim_ram1.read_pending``        ``b_re`` (``read_enable[1]``, reset to 0) at the first edge of the
       never reset                           reset, so it is 0 at the release as before. Only a reset with no
                                             edge, which the minimum reset length (section 11.2) excludes and
                                             the held-clock reset of reset_core uses, can leave it at 1. The
                                             read-data register then loads stale data once, and that value only
                                             reaches ``victim_sym`` in carrier 1 slots with ``valid`` low,
                                             because each valid slot follows its own read, which reloads the
                                             register two edges earlier.
10     ``cci_llr_packer.sv`` line 81,        Not visible under the interface rules. ``llr_valid`` is
       ``llr_valid`` stuck at 1 for          ``s5.valid && s5.data``, and inside the data part of a burst every
       ``fill_next``                         slot of the carrier is valid. Outside it ``fill`` is 0, where the
                                             changed branch leaves it at 0. It shows only with an idle input
                                             cycle inside a burst, which the word rules (section 2.2) forbid and
                                             for which the burst's results are undefined.
19     ``cci_lane.sv`` line 129,             Not visible at any port. The count sticks at 1 and keeps the lane
       ``drain_count[0]`` inverted           clock gate open. ``drain_count`` drives only ``gate_enable``.
93     ``cci_burst_buffer.sv`` line 484,     Not visible at any port, as 19. ``busy`` reaches only the drain
       ``busy`` term ``|victim_live``        count and the lane gate enable in ``cci_lane``.
       stuck at 1
30     ``cci_victim_eq.sv`` line 931,        Visible at ``soft_data`` only when ``MU_VICTIM[11:8]`` is 6 or less.
       bit 6 of the DFE gradient             ``fbgrad_i`` is used only as ``fbgrad_i >>> mu_dfe``, and with the
       ``fbgrad_i`` stuck at 1               shift of 11 (reset value 0x0B33) or 12 (0x0CCC in full_scale) bit 6
                                             never reaches the step. The bench writes no other value while
                                             traffic runs, so no vector can reach it. Listed as a miss.
101    ``cci_acquire.sv`` line 475,          Equivalent. With the condition inverted, ``phasor_sin`` is not
       ``phasor_sin`` write condition        written in multiply cycles 2 to 5 but is written in every other
       inverted                              cycle, and from cycle 6 on entry k gets the same table value in
                                             cycle 6 + k. The first read of entry k comes later (entry 0 in
                                             cycle 7, entry 1 in cycle 23, entries 2 and 3 in cycles 27 and 29).
111    ``cci_aggr_demod.sv`` line 79,        Equivalent. ``aggr_sym.start`` implies ``aggr_sym.valid``: both are
       ``aggr_sym.valid`` stuck at 1 for     registered in ``cci_burst_buffer`` from ``flag_aggr_start`` and
       ``burst_mu_data``                     ``flag_valid``, and ``track_aggr_start`` is
                                             ``request_valid && request_start``.
====== ===================================== ===================================================================

Lines from the runs on the mutated copies:

.. code-block:: text

   mutant 7, 10, 19, 30, 93, 101, 111: 12 of 12 runs BENCH PASS
   mutant 10, single with one idle cycle on carrier 2 at symbol 400:
     unmutated  soft_data 0x306c64d1, model 0x306be8d1 (word 86), 2 errors
     mutated    soft_data 0x0f1ce0f1, model 0x3383c718 (word 83), stopped at 12 errors
   mutant 30, full_scale with MU_VICTIM 0x04CC (bench copy):
     unmutated  word 0 soft_data 0x1118bdef
     mutated    word 0 soft_data 0x0f18bdef

Mutants 19 and 93 add lane clock edges only while the buffer has been idle
for at least 64 cycles. The gated units then see symbols with ``active``,
``start`` and ``last`` low, so ``pk_valid`` stays low, and nothing flows back
from them into the buffer or the acquisition. The gate opens again on
``record_valid``, at least 128 symbols of every carrier before the start
symbol leaves the buffer, and a burst's own state is loaded at its start
symbol. This part of the argument rests on reading the units and on the
twelve runs, and was not proved.

A bench change is needed for 30: one run should carry traffic with a DFE
shift of 6 or less, with the same ``MU_VICTIM`` in the model. The bench is
locked, so this was not done. The sign-off mutants check was not repeated,
because no test was added.

The whole sign-off run S14, on the RTL with the refill fix F1 and the
acquisition fix C13, drew the same four survivors of the whole-design draw
(26 of 30 caught). The control draw moved with the scheduler's new
expressions: its two new scheduler mutants are caught, 111 is no longer
drawn, and 93 and 101 survive (18 of 20 caught, one other proved
equivalent).
