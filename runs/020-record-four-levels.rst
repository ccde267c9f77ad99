Record of the four levels
=========================

Run 020 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
``0a780eb``, with an empty build folder, to write the record of ``vaa_eco1`` and
``vaa140_eco1`` beside the grades' and confirm the grades' record.

Rebuild
-------

The grades rebuilt their routed DEFs byte for byte as release 1.2 made them, as the
ECO's plan requires of the frozen design::

    b232067fe778e806d4e68c28ad592aa6  build/flow/final.def          (release 1.2: the same)
    d6ca736fe04e4477286dbba206252370  build/vaa140/flow/final.def   (release 1.2: the same)

What failed
-----------

The sign-off of both ECO levels stopped at once::

    ERROR bench        0 of 1 items passed, 0 s
            error run: the design's bench: there is no file build/vaa140_eco1/source/tb/vaa_tb.sv
    FAIL  design       2 of 4 items passed, 0 s

An ECO level's layout starts from its grade's database, not from its own synthesis, so
``make final views`` built neither the synthesis that the sign-off reads as
``files.synth`` nor the patched copy of the sources. The trial of run 019 had made both
by hand. Commit ``82e7c67`` makes the rebuild of an ECO level build its synthesis too.
The clone was brought to that commit and both ECO levels were rebuilt there. Their
routed DEFs came out byte for byte as in run 019::

    de02aabe01a7a0d958f2f556ac610218  build/vaa_eco1/flow/final.def
    661650f67964a24e730fb050ba98f779  build/vaa140_eco1/flow/final.def

Then all four sign-offs ran side by side, and after about an hour the kernel stopped all
four for want of memory, each while its DRC decks ran::

    Out of memory: Killed process 24513 (python3) ... anon-rss:6354500kB
    /bin/bash: line 5: 15518 Killed    signoff run signoff/vaa.toml --out build/signoff/vaa --record

Each sign-off held 5 to 6 GB, and each of its DRC decks up to a few more, against 47 GB.
Commit ``c78d435`` runs the levels two at a time, as the grades ran in runs 017 and 018.

The grades' record of run 017 still stands for their layouts, which are byte for byte
those of runs 017 and 018.

Record of the ECO levels
------------------------

In the same clone, at commit ``82e7c67``, both ECO levels were then signed off with
``--record``, two side by side (``signoff run signoff/vaa_eco1.toml --record`` and the
same for ``vaa140_eco1``), on the layouts rebuilt above::

    PASS  frozen       5 of 5 items passed
    PASS  drc          3 of 3 items passed, 4365 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 226 s
    SIGNOFF PASS vaa_eco1: 32 passed; not applicable: levels, record
    SIGNOFF PASS vaa140_eco1: 32 passed; not applicable: levels, record

Their figures are those of run 019 (setup +0.974 and +0.274 ns, hold +0.120 and
+0.074 ns), and ``runs/signoff.csv`` now holds their rows beside the grades' rows of run
017. The own checks were not run again in this clone; they passed on the same layouts in
run 019. Release 1.3 is the next run.
