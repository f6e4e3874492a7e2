r13: Release run of release 1.0
================================

``make signoff`` ran on a clean clone of commit ``db232e5``, release 1.0, with ``build/`` linked to an empty cache folder and the sign-off command in its release mode (``-j 8 --release``). The commit differs from r12's only in the testbench (``test=banks`` drives the dropped-stream count through its wrap) and in documents, so the layout is r12's, rebuilt.

Verdict: SIGNOFF PASS in release mode, 30 checks passed, record among them (every main figure within 2% of ``runs/signoff.csv`` from r12), with frozen, rebuilt, levels and faults not applicable. The run took 38 minutes. In release mode the kit's extra DRC rules are not run on a design of over 10,000 cells, and density is not checked; run r12 ran the deck with its extra rules and found nothing. Last lines::

    PASS  drc          3 of 3 items passed, 1753 s
    PASS  mutants      2 of 2 items passed, 1824 s
    PASS  lvs          10 of 10 items passed, 1853 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS channel_estimator: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's scripts that followed gave the same results as in r12: scan shift, four-state check, clock, utilization and the view read-back pass, and the current-density script fails (``current: FAIL, 8 rail and layer pairs over 70% of the limit at 1.25 times the current``), so ``make signoff`` ends with an error. Release 1.0 is therefore not signed off: the sign-off command passes, but the grid margin for current density that the acceptance rule asks for is not met (``signoff/pending``).

With the new test the mutant check catches 27 of 30 drawn mutants (90%) and 16 of 20 in control logic (80%); coverage is 98.3% of lines and 97.9% of branches.

Mutant survivors
----------------

The draw follows each expression's text, so the symbol-number change of r06 moved it: 50 of 53 drawn mutants stayed, three were drawn anew. Each survivor of the whole draw at the commit of r12 was settled as follows; in this run 2, 17 and 19 survive and 11 is caught. The patches, views and proofs are in ``tests/cases/mutants``, and an equivalence run of a mutated unit against the RTL is ``tools/mutant_equiv.sh``.

.. list-table::
   :header-rows: 1

   * - Survivor (r12's numbering)
     - Mutation
     - Outcome
   * - 2, ``rtl/update_lane.sv``
     - ``out_flag`` of a lane never reset
     - Proven equivalent: a miter of ``update_lane`` with its outputs read as its users read them (flag and word only with ``out_valid``) passes from reset with any inputs; without that view it fails at step 4. The equivalence checker gave no answer in 600 s.
   * - 11, ``rtl/core_registers.sv``
     - ``dropped_count[5]`` stuck at 0
     - Caught by a new test: ``test=banks`` reads ``STATUS.dropped_streams`` exactly after 33, 200 and 260 dropped streams. On the mutant: ``STATUS after 33 stale streams reads 00010007, expected 00210007``.
   * - 17, ``rtl/decision_remapper.sv``
     - ``is_final[4]`` stuck at 0
     - Proven equivalent: a property proof of update control and the remapper together shows that the one state where the mutation changes ``complete[4]`` is unreachable from reset with any inputs. A false lemma added to the same run fails, so the proof is not vacuous.
   * - 19, ``rtl/update_control.sv``
     - ``queue_type`` never reset
     - Proven equivalent by the equivalence checker on the synthesized unit against its RTL, from a reset of four cycles with ``scan_en`` at 0 (exit 0, 117 s). A caught mutant (``count_limit`` bit 7) gives exit 1 in the same run.

Of the control-logic draw, survivor 94 (``short_seen`` of the remapper never reset) reaches no port: it is read only while ``pass_data`` is 1, and after a core reset the ``pass_start`` edge that raises ``pass_data`` clears it. A probe inside the design showed it at 1 across a reset and cleared at that edge, and the bench passed on the mutant. Survivors 95 (a receive-buffer arbiter request), 101 (``~core_up`` in the register file's local decode) and 103 (an entry-load compare of the symbol queue) were not analysed, and stay open. The draw of the earlier commit ``d667fd6`` had one more survivor, ``cfg_data_shift`` never reset, proven equivalent only with at most three ``clk`` edges to a ``pclk`` period; it is no longer drawn.
