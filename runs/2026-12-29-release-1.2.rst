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

The make's verdict lines::

    rre: SIGNOFF OPEN rre (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record; own scripts: 1 of 13 failed (recovery-targets)
    rre_eco: SIGNOFF FAIL rre_eco (not signed off): 28 passed; failed: frozen; open: goals; not applicable: antenna, levels, faults, record; own scripts: 9 of 9 passed

Two failures remain, and neither has a fix yet:

* ``recovery-targets`` (own script of ``rre``): the mean clk register
  arrival moved from release 1.0's by more than the 10 ps that a drop-in
  allows, at SS and TT::

      recovery_targets: FAIL mean arrival at SS 488.2 ps, release 1.0 476.0 ps, more than 10.0 ps apart
      recovery_targets: FAIL mean arrival at TT 368.1 ps, release 1.0 357.8 ps, more than 10.0 ps apart
      recovery_targets: mean arrival at FF 300.5 ps, release 1.0 291.1 ps: passed

  The cause was traced afterwards (run record "Backend-18"): it is not the
  tap buffers of ``988fd17`` but the margin between the tree stage's
  estimate and the routed extraction, which differs from layout to layout
  (9.4 ps in ``backend-16``, 3.5 ps here), while the trunk aims at the tree
  stage's figure.
* ``frozen`` of ``rre_eco``: the ECO's legalization moved three cells of
  ``rre``. All three had been resized by the ECO to wider masters
  (BUFx6f to BUFx12f, BUFx2 to BUFx3), which no longer fitted at their
  origins::

      fail placement: 3 changes: rebuffer14917 (was 120.312 163.08 R0, is 119.988 163.08 R0), rebuffer15887 (was 206.712 199.53 MX, is 206.388 199.53 MX), wire17218 (was 120.69 177.66 R0, ...

``runs/signoff.csv`` as ``--record`` wrote it was not committed, and still
holds release 1.1's figures.
