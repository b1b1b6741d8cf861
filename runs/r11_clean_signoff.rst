r11: first sign-off from a clean checkout
=========================================

``make signoff`` ran once, as one command, in a fresh clone of commit ``b738b98`` whose ``build/`` was linked to a
new, empty folder, at the pinned thread counts (four, six for the tile's detailed routing, eight for the top's). It
rebuilt both levels from RTL to GDS, checked the feed points of both sign-off configurations, ran ``signoff`` at
both levels and then every script of the project. It ended with exit status 0 after 2 h 16 min on 15 cores::

    SIGNOFF PASS duc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sherman_duc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's ``lock`` was not applicable because the clone had no copy of the locked limits beside it when the tile's
run started; the top's, which started later, found one and passed. Commit ``b738b98`` had no ``[[rebuilt]]`` and no
``[[fault]]`` entries yet.

The committed views of ``views/`` and the top's rows of ``runs/signoff.csv`` were taken from r11's databases
(commit ``98bfa66``), as were the pictures ``images/r11_top_final.png`` and ``images/r11_tile_final.png``.

The build folder of r11 was lost with its machine before the release runs had ended, so the release could not be run
on its databases. r12 repeated the clean run on commit ``98bfa66``, which carries the hand-off views and the
faults, and is the sign-off run (:doc:`r12_clean_signoff`).

r11's top differed from r10's (16.5 ps more setup slack at SS in r10), although the inputs of the top's stages had
the same content. r10's top had been built stage by stage in a working folder over several commits. The cause was
not found. A checkout's folder is not the cause: two clones in folders of different names synthesized the top to
the same ``1_synth.odb``, byte for byte, and r12, in a third folder, gave r11's top again.
