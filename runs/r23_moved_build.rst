r23: a moved build folder
=========================

Each stage's stamp holds a checksum of its inputs, and a stage runs again only
when that checksum changes. Up to release 1.3 the checksum covered the input
names with the build path in them, so a build folder moved to another path ran
every stage again (review finding H3). The names now enter the checksum
relative to the build folder.

Build A of run r20, finished with the present stamps, was moved from
``build/s1`` to ``build/s1_moved`` and ``make final BUILD=build/s1_moved`` was
run there. Make ran no command, and the database and the stamps kept their
times:

::

    before  2026-12-21 03:47:39.732884533  build/s1/9_final.odb
            2026-12-21 03:44:17.376888114  build/s1/stamps/place
    make final BUILD=build/s1_moved: no output, exit status 0
    after   2026-12-21 03:47:39.732884533  build/s1_moved/9_final.odb
            2026-12-21 03:44:17.376888114  build/s1_moved/stamps/place

The folder was then moved back. Every stage's checksum changed once with this
commit, so each build folder made before it runs all its stages once more.
The ECO's stamps take the same form, with both build folders left out of the
names.
