place-h3-d: first timing at placement
=====================================

The first legal placement of NUM_HYP = 3 read, at the slow corner with ideal
clocks::

  Group                                  Slack
  clk_core                               -1.76
  host_clk                               -2.69
  host_fclk                              -9.08

The 20 worst clk_core paths all end on ``u_core.u_predict.pred_word[...]``
and start on ``u_core.u_state_store.select_word``. The worst path has 30
stages, 8.6 ns of it before its last net, where an sg13g2_a21oi_1 drives
0.150 pF with a 1.93 ns slew and takes 1.65 ns. Its driver sat at (580, 2525)
um, its flop at (704, 1830) um. The prediction logic had been spread over the
30 um gaps between rows of SRAM pairs, which run across the whole array.

Fix: the gaps between rows of pairs get hard placement blockages, and the
floorplan counts them with the array's blocked area, so that the core keeps
its 52 % (it grew from 1,819.20 to 1,868.64 um wide). Run place-h3-e followed.
