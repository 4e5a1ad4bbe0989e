The kit's extra DRC rules on release 1.2
========================================

From release 1.3 the specification's limits set ``decks.extra_rules``, so
every sign-off of the chip runs the kit's maximal deck besides the main
rules and density. Before any flow change we ran sign-off's ``drc`` check
with the extra rules on the GDS of release 1.2's base chip and metal
revision, from the release run of 389922e, with the configurations of
70e9e80 (the lock copied in, nothing else changed). The two ran side by
side at four threads each::

    signoff run signoff/dda_chip.toml --only drc -j 4
    signoff run signoff/dda_chip_metal.toml --only drc -j 4

Findings
--------

Both GDS files match their databases (``gds/wires`` and ``gds/cells``
pass), and the deck ran 863 rules with density. Every marker lies in the
metal fill, and every one is the filler space rule of one metal layer.

.. list-table::
   :header-rows: 1

   * - Rule
     - Base chip
     - Metal revision
     - Where
   * - M2Fil.b, Metal2 filler space 0.42 um
     - 44
     - 42
     - across the core, for example (1364.48, 1918.51)
   * - M3Fil.b, Metal3 filler space 0.42 um
     - 41
     - 40
     - across the core, for example (1790.80, 1478.37)
   * - M4Fil.b, Metal4 filler space 0.42 um
     - 1
     - 1
     - (2127.42, 2555.67)
   * - M5Fil.b, Metal5 filler space 0.42 um
     - 3
     - 3
     - (1374.40, 1888.51) and (1257.82, 1765.84)
   * - run time
     - 5,179 s
     - 4,121 s
     -

Sign-off also noted 1,036 markers inside the kit's black boxes where a
bond pad meets its I/O cell (``Pad.fR``), which it does not count. No rule
is broken inside a kit cell's own layout, so nothing is listed against a
kit cell.

Cause and fix
-------------

The fill script fills the routed core in passes of 1.0 um squares at a
1.42 um pitch, and a pass lets KLayout choose the squares' origin for each
piece of free space. Where two pieces meet, KLayout sets squares of the
same pass closer than the pitch allows. At (1364.48, 1918.51) two Metal2
squares of the first fine pass stand 0.405 um apart, at (1333.73,
1984.08) 0.31 um, and the worst Metal3 pair 0.26 um.

``flow/fill.py`` now checks each pass for squares closer than 0.42 um
and drops the second square of each pair, splitting its array, and stops
the stream if a pair is left. On release 1.2's base stream it dropped 40
squares on Metal2, 37 on Metal3, 1 on Metal4 and 2 on Metal5, of about
4 million, and a space check of the finished GDS found no pair on Metal1
to Metal5. With ``FILL_SEED_FAULT=space`` the pairs are kept, and the
stream stops as it must::

    RuntimeError: 1 pairs of Metal4 fill squares closer than 0.42 um in pass 1

The fix is judged by sign-off's ``drc`` with the extra rules on the next
release's GDS. The late-ECO GDS of release 1.2 was not run with the extra
rules, since it carries the same fill script and the limit of two DRC runs
at once held it back.
