r06: Decisions of a symbol lost to a core reset
================================================

The design review's last open case: ``rst_n`` alone pulses while a symbol is buffered and the decoder still holds its decisions. The FFT and the decoder keep running, so after the sweep and the replay the remapper took the lost symbol's decisions for the next captured symbol, and every later symbol was paired with the decisions of the one before.

The test came first. ``test=core_reset`` now loads carriers 1,024 to 1,279 at 12 bits, lets the decoder send 20 of symbol 9's 48 beats, captures symbol 10 and holds its stream, and resets the core alone with the FFT stalled on the next symbol. The FFT and decoder models are not reset. After the sweep the decoder sends the rest of symbol 9's stream, then symbol 10's, then the streams of six new data symbols, and every export beat, ``LAST`` and ``STATUS`` are compared with the model, which is given only the six matching streams. On the RTL of commit ``d667fd6``, before the symbol numbers, the bench failed (sign-off command, ``--only lock,design,bench``, 15 of 16 items)::

    cycle 30149: rst_n asserted with symbols 9 and 10 buffered and the decoder holding their decisions
    ERROR at cycle 42014: symbol 12 tm beat 300: got 3d3c, expected 3e3e
    ERROR at cycle 42014: symbol 12 eq beat 300: got 7ffff70b0d657ffff7210d50, expected 7ffff67d0e417ffff6da0dbe
    ERROR at cycle 42737: symbol 12: 127 of 1024 tone-map beats differ
    BENCH FAIL: no transfer for 40000 cycles (fft 0, dec 1, eq 0, tm 0 symbols queued)

Fix (commit ``95f641f``, an RTL change after freeze for this review case): the FFT numbers its symbols modulo 16 on ``fft_symbol[3:0]`` and capture keeps the number with the receive buffer. The decoder names the symbol of each stream on ``dec_symbol[3:0]``. On a stream's first beat the remapper compares the number with that of the oldest waiting data symbol, one cycle later from registers, and a stream with another number is taken and dropped through ``dec_last`` and counted in ``STATUS.dropped_streams``. The interface page gives the rule and the bound on the decoder (a stream is sent before the FFT sends the symbol 16 later), and the model drops and counts the same streams. The eight new pins are on the west edge in the pin order of the interface page (commits ``b1ff012``, ``ac2823a``).

With the fix the bench passes, 16 of 16 items, with ``FIGURE symbol_cycles 1391`` and ``FIGURE finish_cycles 1039`` unchanged. ``test=banks`` also sends one stream twice and checks that the copy is dropped and counted exactly. Checks of the new test were seen to fail on copies of the RTL with the count never incremented, with the number compare turned off and with capture reading the number on every beat. Coverage, mutants and the netlist runs of the new RTL are in the final run's record.
