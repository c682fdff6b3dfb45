r20: the derivative's first sign-off
====================================

The layout of run ``r19`` with the macro pairs on the 0.432 um grid routed
with no violation (setup +14.4 ps, hold +7.5 ps at FF by the flow's own
extraction). We ran ``signoff run signoff/ftc_deep.toml -j 8`` on it, from
the working tree before commit ``68ea52b``. Every check but two passed in
38 minutes::

    ERROR frozen       0 of 1 items passed, 137 s
            error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell
            referenced (fakeregfile_64x64) for instance (u_buffer.u_ram0.u_macro)
    PASS  slack        36 of 36 items passed, 380 s
    ERROR record       runs/signoff.csv has no row for ftc_deep: run once with --record, and commit it
    SIGNOFF FAIL ftc_deep (not signed off): 28 passed; failed: frozen, record

The frozen check reads release 2.0's layout, its start, with the macros
that the configuration lists, and that layout holds the 64-word macro. The
configuration now lists ``fakeregfile_64x64`` too, with the reason, and the
macro check notes that it is not placed. A trial of the frozen check with
both macros then failed on the pin order::

    FAIL  frozen       1 of 2 items passed, 142 s
            fail pin_order: 6 changes: ring_in_data[4] (was top edge after ring_in_data[3],
            is top edge after scan_out[7]), ...

The chains' pins follow the core's width, while the ring's and the test
pins' offsets from the die's middle were fixed in um, so on the wider die
six pins changed places (design review D6). The north offsets now scale with
the core's width. At release 1.0's width the scale is exactly 1, and 1.0,
1.1 and 2.0 rebuilt to their checksums (``68ea52b``).

Figures of this layout, for comparison with ``r21``: setup in ``func``
+29.4, +125.4 and +171.8 ps at SS, TT and FF; hold +25.2, +16.1 and +8.2 ps
in ``func`` and +26.6, +13.4 and +5.3 ps in ``shift``; static drop 1.34%;
power 97.8 mW.
