Top rebuilt on the pipelined bypass
===================================

The top was rebuilt three times as the RTL and the bank's views changed: once
with the reset constraint changed on the old RTL, once with the pipelined
bypass on the old bank views, and once with both new.

.. list-table::
   :header-rows: 1

   * - Rebuild
     - Placed WNS
     - After the tree
     - Global route
     - Sign-off setup, func / shift
     - Hold
   * - reset change, old RTL
     - -
     - -
     - overflow 2 tracks
     - met / -0.646 ns
     - met
   * - new RTL, old bank views
     - +0.546
     - +0.019
     - +0.058
     - +0.600 / +0.021 ns
     - +0.125 ns
   * - new RTL and bank views
     - +0.399
     - -0.266
     - +0.049, overflow 1 track
     - +0.175 / -0.100 ns
     - +0.131 ns

Moving the bypass merge to n+2 cleared the func setup miss of r04.

The shift removal miss of r04 came from the flow's mode, which bounded
``rst_n`` by a maximum delay alone. A minimum input delay on the whole port
made hold repair put a 0.61 ns delay cell on the net that also feeds the
crossing into the AHB-Lite front end's core-reset synchronizer, which then
missed setup by 0.646 ns. The flow now delays only the branch to the two
reset synchronizer stages.

One shift-mode setup path is left, from ``rst_n`` through the core reset's
test bypass into the front end's core-reset synchronizer. The clock arrives
at 3.86 ns and the tester's budget is 3 ns, which leaves 0.64 ns for a path
that needs 0.43 ns and a 0.31 ns scan flip-flop setup. A 0.3 ns flow margin
passed that path but left func setup 0.674 ns short on the bypass's parked
data, so it was not kept.

Removing half of the supply via stacks in the corner region cleared the global
route overflow but doubled the flow's own static drop (VDD 0.26% to 0.64%), and
a quarter still gave 0.50%, so the stacks stay and the overflow of one track
stays too. Detailed route is clean.

The whole sign-off run of the top judged the layout from before these
rebuilds and was stopped in DRC after more than an hour, so the top has no DRC
figure yet.
