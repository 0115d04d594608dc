Surviving mutants: two new checks and one proof
===============================================

1 Runs
------

The mutants check was run on the frozen RTL before and after the testbench
change, each time in an output folder of its own::

    signoff run signoff/vanikoro_bin.toml --only mutants -j 4
    signoff run signoff/vanikoro_bin.toml --only bench,mutants -j 4

Before the change the check passed its bars with three survivors::

    PASS  mutants      2 of 2 items passed, 163 s
            note: survivor 10 (all): rtl/vanikoro_bin.sv:186: u_merge.clear_done inverted in '!clear_done', in the logic of u_merge_gate.enable
            note: survivor 11 (all): rtl/vbin_sync_2ff.sv:18: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_enable_sync.meta
            note: survivor 109 (control): rtl/vbin_stream_packer.sv:415: u_packer.consume[0] stuck at 0 in '!read_full[pair] || consume[pair]', in the logic of u_packer.pair_read

The proof of mutant 10 was run with ``scripts/mutant_equiv.sh`` (task
``survivor``), and its failing case with ``scripts/mutant_equiv.sh bad``.

2 Survivors
-----------

Table 1 gives what each survivor changes at the ports of the block.

.. table:: Table 1. Survivors of the first run

   ======  =======================================  ==========================================================
   Mutant  Change                                   Effect at the ports
   ======  =======================================  ==========================================================
   10      merge gate enable uses ``clear_done``    none (section 4)
           in place of ``!clear_done``
   11      enable synchronizer ``meta`` resets      STATUS.IDLE after a core reset, by one pclk period
           to 1
   109     pair 0 of the write-combining buffer     one idle W cycle whenever pair 0 writes in the cycle after
           reads only once its beat is gone         its beat leaves, seen in the drain after a W stall
   ======  =======================================  ==========================================================

3 Mutants 11 and 109
--------------------

With ``meta`` reset to 1, the synchronized ENABLE is 1 for one cycle after a
core reset although ENABLE is 0. The idle register is set on the third core
edge after release, cleared on the fourth and set again on the fifth. STATUS
shows the gap only when a pclk edge falls in that one core cycle, and IDLE then
reads 1 one pclk period later. The rule is now stated in the interface
document, section 5, and the ``core_reset`` run checks it. It releases the
core reset one core cycle later in each of 11 steps, which covers a whole pclk
period (nine core periods are 9.999 ns), so one step always puts a pclk edge
in the gap.

With ``consume[0]`` stuck at 0, pair 0 issues the read of its next beat only in
the cycle after its current beat leaves. A write to pair 0 in that cycle takes
priority, the beat is late and W idles for a cycle. In normal traffic the
stream is written more slowly than W can send it, so a late beat changes only
the cycle in which it leaves, which no check judged. After a stall the buffer
is full, and a late beat is a lost cycle. The ``long_stream`` run printed the
drain rate without judging it, and the first run's bench build gave 389 W
beats in 400 cycles for the RTL and 353 for the mutant. Its whole-screen
primitives make packets of eight masks, which also leave single idle cycles in
the RTL. The rate is now stated in the interface document, section 3, for
packets of up to three masks, and the ``backpressure`` run checks it. It holds
W until the buffer stops taking primitives of one to three groups, then
requires a W beat in each of the 400 cycles from the first beat on.

The new checks were also run on a local Verilator build with each mutation
made by hand in a copy of the RTL, for seeds 1 to 25. The RTL sent 400 beats
in 400 cycles for every seed, and mutant 109 between 354 and 371. Mutant 11
failed in exactly one step of the sweep for every seed. A modified copy of the
testbench that read the buffer fill inside the design, which was not kept,
found no idle W cycle for 40 seeds with random gaps on the primitive link,
from the first beat until the end-of-batch primitive was taken, in any cycle in
which two whole lines waited in the buffer.

4 Mutant 10
-----------

The merge gate enable in ``rtl/vanikoro_bin.sv`` is::

    enable = core_reset | merge_busy | result_valid | flush_active | !clear_done
    merge_busy = in_valid | rmw_valid | clearing

Reset sets ``clearing`` and clears ``clear_done``, and both change in the same
edge at the end of the bank clear, so ``!clear_done`` equals ``clearing`` and
the clear term is covered by ``merge_busy``. The mutant instead opens the gate
in every cycle after the clear. In such an extra cycle the merge registers
either load the value that they hold, or load a value that is read only under
a flag that is 0 then and that is loaded again in the edge that sets the flag
(``in_group``, ``in_mask`` and ``in_chunk`` under ``in_valid``, ``rmw_addr``
and ``rmw_mask`` under ``rmw_valid``, ``forward_data`` under ``take_forward``
or ``flush_forward``). The banks see neither a read nor a write.

The proof checks this with two copies of ``vbin_summary_merge`` (LANES = 1)
behind the RTL's ``vbin_clock_gate`` with the testbench's gate model, one with
the RTL enable and one with the mutant's. ``formalff -declockgate`` turns each
gated clock into a clock enable. The macros are cut out, and both copies read
the same free word, which is sound because the proof also shows that the two
copies give each bank the same reads and writes in the same cycles. The inputs
are free, with ``lane_valid`` held within ``result_valid`` and ``flush_read``
within ``flush_active`` as at the top, and a reset of at least two cycles. The
asserted outputs are ``busy``, ``clear_done``, ``flush_data_valid`` and
``flush_data``, in every cycle from the second reset edge. Invariants relate
the registers of the two copies. The result lines are::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    mutant_equiv: PASS (task survivor)

The failing case also drops ``merge_busy`` from the mutant's enable, which
shuts the gate during the bank clear. The proof fails at once, on the bank
operation check::

    summary: engine_0 (smtbmc yices) returned FAIL for basecase
    summary:   failed assertion mutant_equiv._witness_.check_1014 at mutant_equiv.sv:151.9-151.53 step 2
    mutant_equiv: FAIL (task bad, see build/mutant_equiv/bad.log)

The proof takes the word that a bank returns when a read meets a write to the
same address as free but equal in both copies. The macro model returns an
unknown word there. In two-state simulation it draws that word from a generator
that steps on every bank clock edge, and the mutant clocks the banks more
often. The merge never uses such a word, because the forwarding mux replaces
it, and it can reach ``flush_data`` only in a cycle with ``flush_data_valid``
at 0.

The command's own proof of this mutant ends with ``Networks are not
equivalent`` in frame 0. It starts from all registers at 0, where ``clearing``
and ``clear_done`` are both 0, a state that reset never produces.

5 Results
---------

Table 2 compares the two runs of the mutants check.

.. table:: Table 2. Mutants check before and after

   ===========================  ==================  ==================
   Item                         Before              After
   ===========================  ==================  ==================
   All drawn mutants            28 of 30 (93.3%)    29 of 30 (96.7%)
   Control mutants              19 of 20 (95%)      20 of 20 (100%)
   Survivors                    10, 11, 109         10 (proved equal)
   Mutant 11                    survived            caught by ``core_reset``
   Mutant 109                   survived            caught by ``backpressure``
   ===========================  ==================  ==================

The second run gave these lines::

    PASS  bench        15 of 15 items passed, 59 s
    PASS  mutants      2 of 2 items passed, 125 s
            note: survivor 10 (all): rtl/vanikoro_bin.sv:186: u_merge.clear_done inverted in '!clear_done', in the logic of u_merge_gate.enable
    figures: bench_batch_cycles=2325

and the two mutants failed with::

    ERROR 13269.370 ns: STATUS: IDLE reads 0 in read 0 after core reset (release 4 cycles after a pclk edge)
    ERROR 29795.494 ns: drain: 40 cycles without a W beat among the first 400 after a W stall

6 Not run
---------

Coverage and the gate-level simulation of the sign-off command were not run
with the new checks. The proof covers the merge unit with LANES = 1 only, and
it does not cover scan shift, in which ``scan_en`` holds every gate open.
