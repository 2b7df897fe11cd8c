Run 24: release 1.3 rebuilt from its release commit
===================================================

Main holds release 2.0, so releases 1.0 to 1.3 are rebuilt from the repository's history. Run 24 is one ``make
release_1_3`` at commit 98c088d in a fresh clone with ``build/`` on an empty folder. The target cloned the
repository into ``build/release_1_3/``, checked out release 1.3's release commit 8e29a6f, put ``runs/signoff.csv``
of commit 1ecb2c5, run 22's record, beside it, and ran that commit's own ``make signoff`` unchanged. It then
checked the four final databases against ``runs/release_1_3/checksums.md5``. The run took 18,477 s (307 min 57 s) with other
work on the machine (run 23's placements, the bench and model runs of run 25, and a CI run at low priority), and
make ended with status 0.

Databases
---------

.. list-table::
   :header-rows: 1

   * - File
     - MD5 in run 24
     - Equal to run 22's
   * - build/flow/repair.odb
     - 4fe0cd2e6c01a350e38e255e96ce2c69
     - yes
   * - build/flow/clock.odb
     - 3d740c80e59c0f3a1bee41f677eddcf2
     - yes
   * - build/flow/global_route.odb
     - 0ec90efac1eb96820c4b08e83cf23c98
     - yes
   * - build/flow/route.odb
     - 40d5852e7060907484a9a7125f730404
     - yes
   * - build/flow/final.odb (release 1.0)
     - d1f625529d5ce9d4f71ccfc10fddb65e
     - yes
   * - build/flow/final.v
     - 1ee29780a45c1af3a794e40f16950eb7
     - yes
   * - build/eco/final.odb (release 1.1)
     - e58af67a93be15447a88a12064228a2d
     - yes
   * - build/eco/final.v
     - 4c311c095b8dc7d1e6b687a5ce73c586
     - yes
   * - build/spares/final.odb (release 1.2)
     - a34d6bdcef23b5fb6e1465944b2f4b26
     - yes
   * - build/spares/final.v
     - d22175be4f70a4801b416f2ba83f9b21
     - yes
   * - build/metal/final.odb (release 1.3)
     - d13c9847a5713eea61439c3eb6c26ac0
     - yes
   * - build/metal/final.v
     - 6f5b7efd4586ef29bd3eff8a984008d2
     - yes
   * - build/metal/final.gds
     - 7729a4b99429979a20efb44263a72aab
     - no, the stream writer puts the time of writing into the header (run 22: e7c905fd8a15ba1c7b616cd0e35596b5)

The checksum step printed::

    build/flow/final.odb: OK
    build/eco/final.odb: OK
    build/spares/final.odb: OK
    build/metal/final.odb: OK

Given a checksum file with one sum changed, the same ``md5sum -c`` failed as it should::

    build/flow/final.odb: OK
    build/eco/final.odb: OK
    build/spares/final.odb: OK
    build/metal/final.odb: FAILED
    md5sum: WARNING: 1 computed checksum did NOT match

Verdict
-------

::

    SIGNOFF PASS easterly_pme_eco3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record check passed 19 of 19 items, so every recorded figure lies within its bound of run 22's, and all 112
figures of the report equal run 22's but the RTL simulation's run time (2.8 s against 1.7 s). The lock check had
nothing to compare, since the clone lies in the build folder with no locked limits beside it. In run 22 it passed,
and the locked limits have not changed since. frozen passed 11 of 11 items, goals 10 of 10, equiv 6 of 6, rtl 6 of
6, DRC with no marker and LVS.

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 18 18

   * - Worst slack, sign-off
     - Run 22, SS, TT, FF
     - SS, run 24
     - TT, run 24
     - FF, run 24
   * - Setup, func
     - +5.2, +94.5, +137.4 ps
     - +5.2 ps
     - +94.5 ps
     - +137.4 ps
   * - Setup, shift
     - +2,109.2, +2,191.4, +2,242.8 ps
     - +2,109.2 ps
     - +2,191.4 ps
     - +2,242.8 ps
   * - Hold, func
     - +16.1, +13.8, +8.9 ps
     - +16.1 ps
     - +13.8 ps
     - +8.9 ps
   * - Hold, shift
     - +15.8, +13.8, +8.9 ps
     - +15.8 ps
     - +13.8 ps
     - +8.9 ps

Every project check of release 1.3's commit passed on the rebuilt database, with its bad inputs failing as they
should, since make ended with status 0: the scan shift through all 18 chains, XCHECK PASS, the floorplan and scan
targets, the skew schedule, the cell shares, the paths that the fix left alone, the free spares' reach, the held
wires, the changed masks, and the hand-off views with their checks ("0 checks or views not passed"). The hand-off
views were written into the clone and not copied to main's ``handoff/``, which already holds run 22's.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 24 (s)
     - Run 22 (s)
   * - route
     - 2,083
     - 1,661
   * - release 1.0's ECO stage
     - 3,117
     - 3,195
   * - release 1.1's ECO stage
     - 3,212
     - 3,262
   * - spares' ECO stage
     - 4,889
     - 3,925
   * - metal-only rounds
     - 334
     - 286
   * - timing of the metal-only stage
     - 595
     - 454

The stages that ran beside other work took longer, and the databases are the same, since every stage runs on a
pinned count of eight threads.
