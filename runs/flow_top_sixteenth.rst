Top: the handshakes' tag, and the top rebuilt by make
=====================================================

This record follows ``runs/flow_top_fifteenth.rst``. The machine started with an empty
build folder, so no earlier database was at hand: the tile and the top were built again
from the checkout by ``make``. Thread counts are given with each run.

The handshakes' tag
-------------------

A ``COMMAND`` write could complete on an acknowledge that was not its own. A compute
reset clears the settings acknowledge while the request is still up. After the reset
the ``clk`` side accepts the same request again and acknowledges it a second time. The
APB side took any set synchronized acknowledge as the answer to the request that was
up, and any clear one as the end of the last handshake. So once the first
acknowledge had been cut, each transfer that started at the edge after the last one
closed took the last one's acknowledge: the repeated transfer closed on the second
acknowledge of the write before it, and the next ``COMMAND`` (B) on the repeated
transfer's. With a second compute reset over B's short request, B answered OKAY and
its tap load never acted.

The fix (commit 00e339a) gives each request a tag bit that the APB side flips for every
new transfer and holds with the request. The ``clk`` side takes the tag at the
accepting edge and sets the acknowledge line of that tag, and the APB side completes a
transfer only on its own line, while either line keeps it busy. The memory handshake
has the same tag and two lines. This adds ten registers to the top; normal transfers
keep their timing, and every case file of the ten existing bench runs came out
byte-identical from the changed model.

The bench's new run ``handshake`` (45 rounds, 18,307 ``clk`` edges) places the compute
reset's first internal edge at each of the 11 ``clk`` edges between the APB side's
first flop taking A's acknowledge and the next APB edge:

.. list-table::
   :header-rows: 1

   * - rounds
     - on 8fd9627's RTL
     - on 00e339a's RTL
   * - a0 to a6, b-fixed0 to 6, b-own0 to 6, c0 to c11
     - pass
     - pass
   * - a7 to a10 (B a tap and frequency load)
     - fail, B completes at P0+7
     - pass, B completes at P0+13, three APB edges after its own acknowledge rises
   * - b-fixed7 to 10 (B a tap load, second reset from 2.5 ns before P0+6)
     - fail, B answers OKAY and the tap stays 0x400
     - pass, B waits behind the repeated transfer and answers with an error once the
       loaded flag is clear, tap 0x400
   * - b-own7 to 10 (second reset while B's own request is up)
     - fail, B completes early and the tap is lost
     - pass, B is applied again and 0x210 shows in the snapshot and in ``eq_data``

The old RTL's first lines in the whole run::

    MISMATCH handshake: clk edge 2182, eq_data expected 21b92d1ba1ea372d8004dd86afe4b2eab760b3b8, got 117c7e83cff4fb7eb802ee437ff05cf53b905fdb
    BENCH FAIL handshake: stopped at the mismatch limit

and, each round played alone, for example a7
``transfer 6 (write 0x0010), expected edge 205 data 00000000 err 0, got edge 199`` and
b-fixed7 ``transfer 6 (write 0x0010), expected edge 542 data 00000000 err 1, got edge
540 data 00000000 err 0``.

What the run does not test:

* The 12 rounds ``c`` cut a capture window read's acknowledge with a second read right
  behind it. They pass on the old RTL too. The second read is refused while the loaded
  flag is clear, and the repeated acknowledge has gone before a later read can reach
  its access edge. A sweep of 600 variants in the model found no difference between
  the old and the new handshake there, so nothing in the bench exercises the memory
  handshake's tag.
* Two mutants made by hand outside sign-off's draw pass every run: a window read that
  completes on either memory line, and a busy flag on the own line only. A sweep of 816
  reset variants in the model (compute resets of 2, 3, 6 and 13 lines at 34 offsets,
  with and without an APB reset) showed no difference for the second either.
* A ``HIST_PTR`` read whose acknowledge has already risen when a compute reset comes
  can take the data register while the restarted read reloads it with the reset
  pointer. The interface lists this outcome; no run reaches it.

``signoff run signoff/iqc_top.toml --only lock,design,bench,coverage,mutants -j 4``:
bench 15 of 15, lines 474 of 476 (99.58%) and branches 155 of 158 (98.10%), mutants
30 of 30 and control mutants 20 of 20 caught. ``--only crossings`` on the placed top
(``-D stage=3_place``): 8 of 8 items pass, with the tags listed as held crossings.

The top from make (flowW)
-------------------------

The top was built by ``make`` alone from the RTL of 00e339a, whose flow inputs stay the
same through this record's last commit: ``make top-grt NUM_CORES=10``, then ``make
top-final NUM_CORES=12`` for the detailed route and the stages after it, on the routed
tile of ``runs/signoff_tile.rst`` (section "The tile rebuilt on a new machine").

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 21,357 cells, 3,584 flip-flops (ten more than before the tag), SLVT 9.8%
   * - placement
     - 53.3% of the placeable rows placed; ``make check-floorplan-top`` on 3_place.odb
       passes all 24 items (8 chains through 3,584 flip-flops, SLVT 6.3% of 24,047
       cells, loop core median x = 162.1 um)
   * - clock tree and its repair (placement estimate, SS setup and FF hold)
     - setup +49.7 ps, hold +10.1 ps, 2,461 hold buffers
   * - global route
     - no overflow, 677,281 um (``flowR1``: 680,578 um); setup -84.8 ps on the route's
       parasitics, +80.2 ps after the size pass (105 cells resized, 71 of them to
       another Vt), hold -26.9 ps
   * - detailed route (12 threads)
     - 17,254, 6,145, 5,596, 1,168, 723, 551, 429, 350, 278, 180, 133, 92 and 38
       violations after passes 0 to 12, much as at f29316b (16,754 ... 146, 59, 57 after
       passes 0 to 12)

The first passes took 20 to 28 minutes each and the later ones 5 to 10. The 13th pass
(the router's "12th guides tiles iteration") ran 66 minutes, most of them on one thread
with no progress line after "Completing 10% with 92 violations", and left 38. The run
was stopped in the 14th pass, so that the session's work could land: the ECO stages on the routed database,
the fill and GDS, the hand-off views, the whole sign-off of the top, flat timing and
the own checks on the routed top did not run on this RTL. The global route
(5_1_grt.odb) is the stage to restart from.
