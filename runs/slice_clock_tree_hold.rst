Slice: clock tree and hold repair
=================================

The first clock trees of ``gather_slice`` (runs 1 and 2) stopped in hold repair:

::

    [INFO RSZ-0046] Found 2443 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -63.529 | -11979.703 | value_bank/memory/wd_in[48]
        final |       1 |    1440 |            0 |    +3.9% |   4.372 |   0.000 | request_queue/entries[699]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

The register tree itself was tight (every flip-flop clock pin within 96 to 115 ps at the fast corner).
Hold reached zero after about 620 buffers, on the bank write pins (about 50 ps each) and the input
registers. The other 800 buffers lifted about a thousand scan paths from 0 ps to the margin. The worst
of those crossed from the flip-flops of one request-queue entry's clock gate to another's, about 18 ps
apart in arrival:

::

    clkbuf_2_2__f_request_queue/entry_clk[45]/Y ... 95.62 ^ request_queue/entries[1417]$_DFF_P_/CLK
    clkbuf_2_2__f_request_queue/entry_clk[13]/Y ... 114.10 ^ request_queue/entries[425]$_DFF_P_/CLK

The fix was to order each scan chain by clock net, so the flip-flops of one clock gate stay together
and the groups follow a serpentine order of their centres, and to lower the hold margin to 4 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Chain order
     - Hold margin
     - Hold endpoints before repair
     - Hold buffers
     - Result
   * - 1
     - location
     - 20 ps
     - 2,443
     - 1,440 (cap)
     - stopped, RSZ-0060
   * - 2
     - location
     - 15 ps
     - 2,175
     - 1,440 (cap)
     - stopped, RSZ-0060
   * - 3
     - location
     - 8 ps
     - 1,679
     - 1,705
     - completed
   * - 4
     - clock gate, then location
     - 4 ps
     - 413
     - 529
     - completed

The bank clock pins are taken off the clock net before the tree and joined to the nearest leaf of the
register tree after it, 10 to 15 um from its driver. Run 4's global route had no overflow on any layer,
setup WNS +56.6 ps and hold +4.0 ps by the flow's estimate, with 7,767 standard cells.
