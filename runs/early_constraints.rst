Constraints at the first early sign-off
=======================================

We ran the sign-off's early checks on the DEF after global placement of each level, with both
modes (func and shift). The first attempt on the strip did not read the DEF:

::

    ERROR placement    ... [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).

The flow had read the kit's technology LEF, whose TopVia1 rule is named ``viaTop1Array``, while
the sign-off reads the flow platform's copy, which names it ``viagen56``. The flow now reads the
platform's copies wherever they exist, and the kit's own files only for the 512x16 SRAM.

With the configurations as committed, lock, constrained and exceptions pass on both levels, and
sdc fails on both:

::

    FAIL  sdc   12 of 20 items passed
      fail input_delay/func: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 150 more: no [[timing.port]] gives input_ns

The strip's configuration gives no port budgets yet, and the top's configuration covers neither
the scan ports in func mode nor the data ports in shift mode, nor the strip as a hardened block
(``ODB-0092 unknown library cell referenced (bin_slice)``). With draft entries for these, sdc
passed on both levels (20 of 20 and 21 of 21 items), as did constrained (19 of 19) and
exceptions (3 of 3).

Two constraint decisions came out of these runs:

- The scan flip-flops check SCD whatever scan_en holds, so a false path from ``scan_in`` in func
  mode leaves those endpoints unconstrained, which check_setup reports. The chain ports keep
  timed budgets in func mode instead, with no exception.
- The strip's ``test_mode`` drives nothing, and its case analysis still passes the exceptions check.
