Release-1.2: the make signoff on backend-17's build
===================================================

``release-1.2`` is one ``make signoff SIGNOFF_ARGS=--record`` in a clean
clone at ``2d7fca0``, at the pinned 8 threads, over the build folder of
``backend-17``. Between ``988fd17``, where that build's flow ran, and
``2d7fca0`` only the documents, the run records and the committed ECO list
changed, so every stage of both levels was taken by its content digest and
only the reports that depend on dates, the sign-off runs, the own scripts
and the hand-off views ran. It started at 21:13.

``rre`` was judged in full::

    SIGNOFF OPEN rre (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

The only open item is the listed 1.3 us throughput goal. Every other check
passed, among them bench 16 of 16, gatesim 24 of 24, mutants, coverage,
equiv, crossings (with the register port's synchronizers on the reset
pins), electrical 13 of 13 (no slew over the limit at SS or FF), slack 39
of 39, drc and lvs. Its figures as written by ``--record``:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - ``release-1.1``
     - ``release-1.2``
   * - Setup slack, sign-off
     - +5.1 ps
     - +8.6 ps
   * - Hold slack, sign-off
     - +4.1 ps
     - +4.1 ps
   * - ``power_mw``
     - 127.61
     - 128.18
   * - Bench throughput at 1.0 us
     - 412.7 Gb/s
     - 422.5 Gb/s
   * - Bench throughput at 1.3 us (goal 400)
     - 326.7 Gb/s
     - 329.8 Gb/s
   * - Cells after synthesis
     - 61,725
     - 62,088

The ``rre_eco`` level's sign-off run had started, and had passed lock,
rebuilt (the committed ECO list equals the built one), size, structure,
design, bench and equiv, when this record was written. Its verdict, the
own scripts of both levels and the make's verdict lines are not recorded
here, and ``runs/signoff.csv`` still holds release 1.1's figures.
