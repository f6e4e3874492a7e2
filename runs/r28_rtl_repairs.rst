r28: RTL repairs after release 2.1
===================================

Release 2.1's sources (release 2.0's with the patches of ``eco/``) had three faults of the RTL and a finish bound that was met only by moving its count. The patches were taken into ``rtl/``, ``model/`` and ``tb/`` (commit ``353762c``), and the repairs were made on them, so release 3.0 is laid out again from synthesis (run r29). Each repair came with a testbench case that fails on the RTL before it and passes after it. The development runs used the testbench in Verilator at two lanes, outside the sign-off command, and the synthesis script for the area.

Masked export
-------------

A masked symbol's export left its read data in the state macros' shared read registers until the export buffers took them, and held the update and the table window off those macros whenever the data might not leave in the next cycle. With a sink stalled that was every cycle, so a window read waited for the end of the export, past the integration notes' 410 ``pclk`` cycles. Commit now issues a masked read only when both export buffers will have room for the quad when it arrives, on the guess that a sink ready in the last cycle stays ready. When a stall takes the room away, the quad and the younger read are dropped and read again. The hold and the gating in the memories are gone (commit ``17c5694``).

Full-rate remapper
------------------

The remapper took carriers only from the loaded beat and 11 carried bits, and offered the next beat only when the current one was about to be spent. At 4096-QAM with two lanes a beat took 3 or 4 cycles where 2.67 keep the lanes full. The carry now holds 12 x ``LANES`` - 1 bits, and ``dec_ready`` looks three lane groups ahead, so that a beat arrives in the cycle before the first group that needs it, never earlier. Groups can span two beats (commit ``a2126df``).

Takeover at a skip
------------------

Release 2.1 ran the skipped symbol's pass out without bits, about 1,000 cycles, held the stream's first beat through it, and counted that beat from the next pass's start. With the real count, a one-beat stream that skips a symbol ended 4,083 cycles after its beat (3,063 once the masked export stopped holding the update). The queued symbol now takes over the pass in the cycle of the comparison (commit ``abdf89a``): the skipped symbol is decided as masked in the next cycle, the pass keeps its first two quads' state words and both banks' loadings, takes the first quad's received carriers from a copy that capture writes, and reads the second quad's again from the new buffer in the same cycle. A data pass takes no carrier before its stream's first beat, which is offered once the pass holds those quads. The count of ``FIGURE finish_cycles`` and the latency assertion start again at each beat's transfer.

Latency assertion after a short reset
-------------------------------------

``pending_write_timing`` compared a lane's output with ``$past(group_valid, 7)``, whose history a reset does not clear. A two-cycle ``rst_n`` pulse in a pass failed it on both lanes, while the block recovered. It now compares with a seven-stage history that ``rst_n`` clears. The new case in ``test=core_reset`` fails with the old assertion::

    cycle 151371: rst_n asserted for 2 cycles, in the middle of a pass
    %Error: update_control.sv:612: Assertion failed in ce_tb.dut.u_update.g_check_lane[0].pending_write_timing

Review of the change
--------------------

A review worked concrete cases through the change from the documents and the RTL and ran three directed cases in a scratch copy of the testbench. It found that a skip behind a masked export held by a sink let the next pass decide with both commit slots full (``decision_slot_free`` failed and one masked export was lost), and that a window write to the idle bank before a skip onto it left the kept quads with the bank's old loadings (128 equalizer beats wrong and a false length error). Both are mended (commit ``6d507a2``): the pass issues no read while a decision waits in commit's slot, and a window write to a quad that the pass holds before its first beat makes it read its quads again. Both cases are now in the testbench (``test=backpressure``, ``test=banks``). The review table carries the three findings.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, two lanes
     - Release 2.1
     - Release 3.0 sources
   * - ``FIGURE symbol_cycles``, ``test=sustained``
     - 1,391
     - 1,046
   * - ``FIGURE finish_cycles``, ``test=sustained``
     - 1,039
     - 1,039
   * - ``FIGURE finish_cycles``, worst of all runs
     - 2,059, a skipping beat counted from the next pass's start
     - 2,070 (``test=core_reset``), every beat counted from its transfer
   * - One stream back to back, first to last beat, at 12 / 1 / 2 / 7 bits / mixed
     - 1,276 / 1,023 / 1,071 / 1,178 / 1,131 cycles
     - 1,021 / 992 / 1,008 / 1,019 / 1,018 cycles, limit 1,024
   * - Window read with the equalizer held in a masked export
     - still waiting after 1,590 ``pclk`` cycles
     - 9 ``pclk`` cycles
   * - Next data symbol's first decision beat against the masked export's last beat
     - one cycle after it
     - about 1,020 cycles before it
   * - Standard-cell area after synthesis
     - 455,222 um2
     - 472,254 um2

The area figures are synthesis's estimate before scan, tree and repair (2,256,451 and 2,273,483 um2 with the macros). Most of the growth is the takeover's copy of the first quad (128 flops), the second bank's loadings in the quad queue (48 flops) and their multiplexers in update control.

Not done or open
----------------

At four lanes, six of the twelve runs failed on the remapper's new carry assertion (``carried_spent``) at commit ``6d507a2``. In a trace of ``test=apb_reset``, a beat loaded in a cycle that took no carrier counted its bits as if that cycle took a full group, so the look-ahead offered the next beat a cycle early, and the beat before it was not spent from the carry in the next cycle. The look-ahead past a loaded beat now counts only the two groups after the carriers that the loading cycle takes (commit ``9e45c08``). That term exists at four lanes alone, and synthesis at two lanes gives a netlist byte for byte equal to that of ``6d507a2``, so run r29's layout stands for the final sources. With it, ``test=apb_reset`` at four lanes issued its cut window write after the overlap that it means to meet had ended, and now issues it as the pass begins beside the commit (commit ``2e26529``). All twelve runs pass at two and at four lanes. The four-lane build is not laid out.

Found while reading the four-lane trace and not changed: ``dec_valid`` and ``dec_last`` reach the ``dec_ready`` register through the remapper's beat-load and drop terms at both lane counts, as they have since the first RTL, so the specification's sentence that nothing but buffers stands between a pin and its register does not hold for those two inputs into ``dec_ready``. Their paths are timed against the decoder's 4.0 ns budget like any other. The hand mutants of release 2.1 (``tests/cases/eco_mutants``) were made for release 2.1's sources and are not run on these; the sign-off command's mutant check judges the current RTL.
