Release 1.4, first attempt
==========================

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit ``05e5982``, the
intended release commit, with an empty build folder, an empty home folder and the
installed tools only. It rebuilt both grades and signed off ``vaa`` and ``vaa140`` side by
side. ``vaa`` ended with SIGNOFF PASS at the release bars (32 passed, faults 12 of 12,
record 17 of 17). ``vaa140`` passed every check but one, record 17 of 17 included, and
ended with SIGNOFF FAIL: its fault check could not copy the project, because the disk ran
out while both levels' faults made their copies::

    ERROR faults       0 of 12 items passed, 108 s
            error swapped_south_pins: the project could not be copied: [Errno 28] No space left on device: '/work/release-1.4/build/vaa140/flow/final.gds' -> ...
    SIGNOFF FAIL vaa140 (not signed off): 31 passed; failed: faults; not applicable: frozen, levels
    SIGNOFF PASS vaa: 32 passed; not applicable: frozen, levels

About 45 GB were free when the faults began. The build folders of older clones were
deleted during the run, which left 84 GB free for the levels still to come. The ECO 1
levels then ended with SIGNOFF PASS at
the release bars (33 passed each, faults 2 of 2, record 17 of 17)::

    SIGNOFF PASS vaa_eco1: 33 passed; not applicable: levels
    SIGNOFF PASS vaa140_eco1: 33 passed; not applicable: levels

The ECO 2 levels, in the third round, also ended with SIGNOFF PASS at the release bars,
33 passed each: frozen 8 of 8, goals 9 of 9, faults 3 of 3 and record 17 of 17 against
run ``023``::

    SIGNOFF PASS vaa_eco2: 33 passed; not applicable: levels
    SIGNOFF PASS vaa140_eco2: 33 passed; not applicable: levels

The routed DEFs of the four levels of release 1.3 came out byte for byte as that
release's (MD5 ``b232067f…``, ``d6ca736f…``, ``de02aabe…``, ``661650f6…``), and those of
the ECO 2 levels as run ``023``'s (``0f7401ba…``, ``8b1b0a41…``). Every own check of all six levels passed. The run took 3 h 00 min, and ``make`` exited
with 2, for ``vaa140``'s sign-off alone. Five of the six levels passed; the release needs
all six to pass in one run, so it is to be run again with the disk cleared first.
