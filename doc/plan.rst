Brora-DPD plan
==============

Brora-DPD corrects the interleave mismatch of one transmit channel ahead of a
four-way time-interleaved 16-bit DAC. Every core cycle it takes one word of
eight 16-bit samples from the upconverter and returns one corrected word to
the DAC retimers, with a fixed latency of ten cycles and no stalls. In the
background it captures the stream and the feedback receiver, finds the loop
delay, fits each DAC phase's gain, offset and timing error, and writes new
shadow coefficients. The block is one flat ASAP7 level, ``brora_dpd``, with
eleven SRAM macros, closed at 1105.92 MHz (F1), 860.16 MHz (F2) and in scan
shift. Ports and registers are specified in the Brora-DPD interface document.

Sample ``n`` of the stream belongs to DAC phase ``n mod 4``, so lane ``i`` of a
word always carries phase ``i mod 4`` and every word holds two samples of each
phase.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
   * - clock controller: glitch-free mux, divider, test muxes
     - ``brora_clock_ctrl``
     - ``clk_f1``, ``clk_f2``
   * - reset synchronizers, one per reset and domain
     - ``brora_reset_sync``
     - own domain
   * - stream corrector, eight lanes
     - ``brora_stream``, ``brora_stream_lane``
     - core
   * - coefficient sets, active and shadow
     - ``brora_coef_bank``
     - core
   * - reference capture and bank write path
     - ``brora_ref_capture``
     - core
   * - bank array, read crossbar and sample extraction
     - ``brora_bank_xbar``
     - core
   * - observation capture
     - ``brora_obs_capture``
     - ``orx_clk``, core
   * - correlator, ``LAG_LANES`` lanes
     - ``brora_correlator``, ``brora_corr_lane``
     - core (gated)
   * - least-squares accumulator
     - ``brora_ls_accum``
     - core (gated)
   * - sequential solver
     - ``brora_solver``
     - core (gated)
   * - update sequencer
     - ``brora_calib_ctrl``
     - core
   * - register file and AXI4-Lite slave
     - ``brora_regs``, ``brora_axi_slave``
     - core, ``aclk``

SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers
(``brora_sram_256x128``, ``brora_sram_128x64``, ``brora_clock_gate``,
``brora_clock_mux``, ``brora_clock_or``, ``brora_sync``). ``LAG_LANES`` (4, 8 or 16) is the sizing
parameter in ``brora_pkg``.

Stream arithmetic
-----------------

Formats:

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - sample ``x``, output ``y``
     - 16-bit signed
   * - gain ``g``
     - 18-bit unsigned, 1.0 = 2^17
   * - delay coefficient ``c``
     - 16-bit signed, weight 2^-20 on ``D``
   * - offset ``o``
     - 18-bit signed, two fraction bits (units of a sample LSB)
   * - differentiator ``D``
     - 21-bit signed, at most 18 x 2^15 in magnitude

Each output sample is

.. code-block:: text

   acc  = 8*g*x[n] + c*D[n] + 2^18*o      (39-bit signed, exact)
   y[n] = clamp((acc + 2^19) >> 20, -32768, 32767)
   D[n] = x[n-2] - 8*x[n-1] + 8*x[n+1] - x[n+2]

where ``>>`` is an arithmetic shift (floor), so the rounding is half up, and
``g``, ``c``, ``o`` are those of phase ``n mod 4`` in the word's set. The
identity set (``g`` = 2^17, ``c`` = ``o`` = 0) returns ``y = x``. An invalid
input word counts as eight zero samples in ``x``, in ``D`` and in the capture,
and an invalid output word carries zeros.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - rank
     - work
   * - 1
     - input register at the pins, invalid words forced to zero, set select
       taken
   * - 2
     - the word waits one rank, so that the next word's lanes 0 and 1 are in
       rank 1
   * - 3
     - differentiator, from rank 1 (lanes 0 and 1 of word w+1), rank 2 (word
       w) and the held lanes 6 and 7 of word w-1
   * - 4, 5
     - gain and delay products, in two halves summed at rank 5
   * - 6 to 9
     - offset, final add, rounding and saturation, and retiming toward the
       output pins
   * - 10
     - output register at the pins

A set select travels with each word from rank 1, and selects gain and delay at
rank 3 and offset at rank 6, so that every word uses one set in full.

Coefficient sets
~~~~~~~~~~~~~~~~

The coefficient bank holds the shadow set and two physical active sets. A swap
copies the shadow set into the physical set that is not in use and flips the
select in the same cycle. Words in flight keep their select, and their set is
not written again for 8 cycles, which covers ranks 1 to 6. A second swap
within 8 cycles waits.

Calibration arithmetic
----------------------

All values are integers. ``>>`` is an arithmetic shift right (floor),
``trunc`` a division rounded toward zero, and ``clamp(v, lo, hi)`` limits
``v`` to the range.

Capture
~~~~~~~

Capture sample ``n`` (0 to 16,383) is the input sample of stream position
``n`` after the start of the reference capture. Word ``w`` is written to bank
``w mod 8`` at address ``w div 8``. A reference index outside 0 to 16,383
reads as zero. ORX sample ``m`` (0 to 1,535) is 12-bit signed. ``K`` is 9 in
F1 and 7 in F2.

Lag search
~~~~~~~~~~

.. code-block:: text

   C(d) = sum over m = 0..63 of y[m] * x[K*m + d]      d = 0 .. 1023 (34-bit signed)
   E(d) = sum over m = 0..63 of x[K*m + d]^2           (37-bit unsigned)
   Y    = sum over m = 0..63 of y[m]^2                 (29-bit unsigned)

Each lag with a non-zero ``C(d)`` gets the score ``L(d) = 2 lg|C(d)| - lg
E(d)``, the base-2 logarithm of ``C(d)^2 / E(d)`` in units of 2^-16. The
block's logarithm ``lg`` interpolates a table of 64 points:

.. code-block:: text

   e    = bitlen(v) - 1
   x    = floor((v - 2^e) * 2^16 / 2^e)          the 16 bits below the leading one
   lg v = 65536*e + B(x >> 10) + floor(S(x >> 10) * (x mod 1024) / 1024)
   B(i) = round(65536 * log2(1 + i/64))           i = 0 .. 64
   S(i) = B(i + 1) - B(i)

where ``bitlen(v)`` is the number of bits of ``v`` without leading zeros.
``lg v`` is within 6 units of ``65536 * log2 v``. The lags are taken in
ascending order. The winner ``w`` is the lag of the highest score, and a lag
replaces it only with a strictly higher score, so the smallest of equal lags
wins. ``LAG`` is ``w`` and ``PEAK`` is ``|C(w)| >> 2``.

ORX sample ``m`` of lag ``d`` meets the DAC phase ``(K*m + d) mod 4``, so two
lags pair every ORX sample with the same converter only when they are equal
modulo 4. Where the reference repeats within the window, a lag of another
phase scores as the loop delay does: a carrier at a quarter of the DAC rate
gives ``x[n+2] = -x[n]`` up to its envelope (review case S3), and one at a
tenth repeats every 10 samples (review case S6). The score then decides by
noise and the tie rule, and a fit at the winner would correct the wrong
converter.

Each class of lags with equal remainder modulo 4 therefore keeps its own best
lag in the same way, and the rival ``r`` is the best of the other three
classes' best lags, of equal scores the smaller lag. ``L(d) - lg Y`` is the
base-2 logarithm of the share of the ORX energy that a gain at lag ``d``
explains, so ``lg Y - L(w)`` is the winner's shortfall from a perfect fit. The
update fails (``result`` 3) when any of these holds:

.. code-block:: text

   every C(d) is zero                                  LAG and PEAK read 0
   lg Y - L(w) > 65536                                 the winner explains less than half
   a rival exists and
     L(w) - L(r) <= 4 * max(lg Y - L(w), 64)           the rival is as good within the noise

Near a perfect fit the shortfall is ``(1 - rho^2) / ln 2`` for the share
``rho^2`` of the ORX energy that the winner explains, so the rival must leave at
least five times the winner's residual energy. A carrier's lags half a period or
a period apart explain the ORX alike to within the noise and fail the update,
while a rival that explains clearly less than the winner passes it, however
close its score is in relative terms. The shortfall counts as at least 64
units (2^-10), well above the error of ``lg``. A winner that explains less than
half of the ORX energy is taken as noise, as when the feedback receiver sees
no transmit signal.

The correlator evaluates ``LAG_LANES`` consecutive lags in each pass of 64
cycles, so ``1024 / LAG_LANES`` passes run back to back, and ranks each pass's
lags during the next pass. The ranking takes one lane every seven cycles, so
it keeps up at 4 and 8 lanes; at 16 lanes (112 cycles a pass) it would not,
and that size needs a second ranking unit before it can be used. A search ends
ten cycles after the compare of its last lane.

Accumulation
~~~~~~~~~~~~

For every ORX sample ``m`` = 0 .. 1,535 at the found lag:

.. code-block:: text

   n  = K*m + lag,  p = n mod 4
   D  = x[n-2] - 8*x[n-1] + 8*x[n+1] - x[n+2]
   D' = (D + 8) >> 4                       (17-bit signed)
   Sxx[p] += x[n]*x[n]    SxD[p] += x[n]*D'    SDD[p] += D'*D'
   Sx[p]  += x[n]         SD[p]  += D'         Sxy[p] += x[n]*y[m]
   SDy[p] += D'*y[m]      Sy[p]  += y[m]

Each sum is 40-bit signed and starts at zero. Every phase receives exactly 384
samples, because ``K`` is odd. At full scale ``SDD`` reaches 384 x 36,864^2 =
5.2e11, within the 40-bit range of 5.5e11, which is why ``D'`` and not ``D`` is
the regressor.

Solver
~~~~~~

For each phase, with ``N`` = 384 and ``Sx``, ``SD``, ``Sy`` clamped to
[-2^24, 2^24-1] (never reached with valid data):

.. code-block:: text

   Cxx = N*Sxx - Sx*Sx      CxD = N*SxD - Sx*SD      CDD = N*SDD - SD*SD
   Cxy = N*Sxy - Sx*Sy      CDy = N*SDy - SD*Sy
   s   = the smallest s >= 0 for which all five C >> s lie in [-2^23, 2^23-1]
   cxx, cxd, cdd, cxy, cdy = each C >> s
   det = cxx*cdd - cxd*cxd
   na  = cxy*cdd - cxd*cdy
   nb  = cxx*cdy - cxd*cxy
   alpha = clamp(trunc(na * 2^24 / det), -2^31, 2^31-1)
   beta  = clamp(trunc(nb * 2^24 / det), -2^31, 2^31-1)
   t     = Sy * 2^24 - alpha*Sx - beta*SD
   gamma = clamp(trunc(t / (N * 2^16)), -2^31, 2^31-1)

The fit is singular, and the update fails, when ``det <= 0`` in any phase.
``alpha`` and ``beta`` carry 24 fraction bits and ``gamma`` 8, in units of an
ORX LSB per capture LSB, per ``D'`` LSB and of an ORX LSB. They are reported
in ``FIT_GAIN``, ``FIT_DELAY`` and ``FIT_OFFSET``.

Then, over the four phases:

.. code-block:: text

   abar = (alpha0 + alpha1 + alpha2 + alpha3) >> 2     likewise bbar, gbar
   r    = 2^36 div abar                                (requires abar >= 2^12)
   eg   = clamp(((alpha - abar) * r) >> 20, -2^31, 2^31-1)
   ec   = clamp(((beta  - bbar) * r) >> 20, -2^31, 2^31-1)
   eo   = clamp(((gamma - gbar) * r) >> 14, -2^31, 2^31-1)
   dg   = (-(step * eg)) >> 7
   dc   = (-(step * ec)) >> 8
   do   = (-(step * eo)) >> 12
   gain   = clamp(active gain   + dg, 0, 2^18-1)
   delay  = clamp(active delay  + dc, -2^15, 2^15-1)
   offset = clamp(active offset + do, -2^17, 2^17-1)

The fit is also singular when ``abar < 2^12``. ``eg``, ``ec`` and ``eo`` are
each phase's departure from the mean of the four phases, relative to the mean
gain: ``eg`` is the relative gain error with 16 fraction bits, ``ec`` the
delay error in units of ``c``, and ``eo`` the offset error in sample LSBs with
six fraction bits. Step sizes are ``step / 256``, so the shifts 7, 8 and 12
take each error into its coefficient's units. The solver corrects the phases
toward their common mean, because a gain, delay or offset common to all four
phases is no interleave mismatch.

Update timing
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step (F1, 8 lanes)
     - cycles
   * - reference capture (the observation capture runs alongside, at most
       255 + 1,728 cycles)
     - 2,048
   * - capture handshake across ``orx_clk``
     - 16
   * - lag search, 128 passes of 64 samples, back to back
     - 8,192
   * - least-squares accumulation
     - 1,560
   * - solver, four phases
     - 3,500
   * - shadow write
     - 2
   * - total
     - 15,318

The bound is 6,000 + 96,000 / ``LAG_LANES`` cycles, which is 18,000 at 8
lanes, 30,000 at 4 and 12,000 at 16.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - source
     - period
   * - ``clk_f1``
     - pin
     - 904.22 ps (1105.92 MHz)
   * - ``clk_f2``
     - pin
     - 1162.57 ps (860.16 MHz)
   * - ``core_clk``
     - glitch-free mux of ``clk_f1`` and ``clk_f2``
     - that of the selected pin
   * - ``aclk``
     - ``core_clk`` / 2, after the divider register and its test mux
     - 1808.44 or 2325.14 ps
   * - ``axi_aclk``
     - ``aclk`` forwarded on the north edge
     - as ``aclk``
   * - ``orx_clk``
     - pin, asynchronous
     - 4069.01 ps (245.76 MHz)

The mux has one clock gate per source and an OR after them. Each source's
enable is synchronized in that source's own domain and interlocked with the
other by a handshake. The F1 side raises a release only after its own gate
has closed, and lowers it only after the F2 side's acknowledge has come back;
the F2 side enables only while it sees the release, and the F1 side enables
only when the release is low and the acknowledge has fallen. A plain
cross-coupled interlock failed the unit clock-switch test: a reset asserted in
mid-switch let the F1 side re-enable while the F2 side enabled on a stale view
of F1, and gave a 38 ps low phase. The handshake costs four synchronizer flops
and a longer switch. The F1 side also synchronizes the F2 side's reset, and
drops its release as soon as it sees that reset: the F2 gate is then already
closed, so this is safe in mid-switch, and it brings the handshake to a known
state from any power-up state, which the four-state simulation needs. Both
branches are the same cells (pin, clock gate, OR) and are placed mirrored, so
that insertion from ``clk_f1`` and from ``clk_f2`` differs by at most 20 ps.
There is no test mux ahead of the core tree. In test mode the ``clk_f2`` gate
is held open through its test input and the ``clk_f1`` gate is held closed,
and the ``clk_f1``-side synchronizers take their clock from a test-muxed leaf
of their own.

The select comes from a ``core_clk`` register through synchronizers into both
pin domains. ``rst_core_n`` is synchronized into each pin domain and forces
the select to F1 there, so the mux returns to F1 through its normal interlock
and never depends on ``core_clk`` for its own reset.

The divider keeps running through every reset, so that the bus master, which
is not reset with the block, keeps its clock. It is cleared only by a single
pulse when the core reset asserts, which skips one rise and gives the divider
a known value. At power-up that pulse finds its own history unknown, so the
divider has no reset in four-state simulation. Any starting value is correct
in silicon, and the simulation is run once for each value.

.. list-table::
   :header-rows: 1

   * - mode
     - selected
     - held by case analysis
   * - ``func_f1`` (main)
     - ``clk_f1``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``clk_f2`` gate enable = 0
   * - ``func_f2``
     - ``clk_f2``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``clk_f1`` gate enable = 0
   * - ``scan_shift``
     - ``clk_f2`` pin at 10 ns to every root through the test muxes
     - ``test_mode`` = 1, ``scan_en`` = 1

Both pin clocks are defined in both functional modes, because the mux's own
synchronizers run on them. The crossings are ``orx_clk`` to and from
``core_clk``, ``core_clk`` into each pin clock's synchronizers, the interlock
between ``clk_f1`` and ``clk_f2``, and the three reset pins. Each is bounded by
one period of the selected core clock (904.22 ps in ``func_f1``, 1,162.57 ps
in ``func_f2``) with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``, except the interlock, which is bounded by one F1
period in both modes. In ``scan_shift`` the reset pins are bounded by one
shift period. ``aclk`` is synchronous to ``core_clk``, so register accesses
between them are ordinary timed paths.

Resets
------

Every reset pin enters a synchronizer in each domain that it clears. Two
stages with asynchronous assertion are followed by two plain stages, so that
the reset both asserts and releases on the domain's clock edge, and no flip-flop
that uses it as synchronous data sees it change inside its setup window. Every
other flip-flop has a synchronous reset, because the kit has no scan
flip-flop with an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - pin
     - synchronized into
   * - ``rst_core_n``
     - ``core_clk``, ``aclk``, both pin domains of the mux, ``orx_clk``
   * - ``rst_axi_n``
     - ``aclk``
   * - ``rst_orx_n``
     - ``orx_clk``, and ``core_clk`` for the abort

The effects and minimum lengths are given in the interface document, section
Resets. The minimum lengths follow from the slowest path each reset clears:
``rst_orx_n`` needs four ``orx_clk`` stages (16.3 ns) and four core stages for
the abort, ``rst_core_n`` in addition the return of the mux to F1 (about four
cycles of each source) and four ``aclk`` stages. Lengths of 50 ns and 100 ns
leave more than a factor of two on each.

Floorplan
---------

The outline is a rectangle twice as wide as tall, with the long side south,
sized for 53% utilization of standard cells and macros at the floorplan. The
synthesized netlist of the frozen RTL had 12,599.5 um2 of cells, and the
eleven macros 12,078.5 um2 (8 x 16.72 x 84.0 um plus 3 x 8.36 x 33.6 um). At
53% the core needs 46,560 um2, which gives a core of 305.134 x 152.580 um at
(2.160, 1.080) and a die of 309.480 x 154.740 um with the margins for the
pins (53.01% once the core is on the row and track grid). The revision
register adds 6.1 um2 (12,605.6 um2, 53.02%), and the outline stays as it
was. The floorplan stage
derives these figures from the netlist and writes them to its report.

.. list-table::
   :header-rows: 1

   * - area
     - contents
   * - north edge, two groups
     - the eight banks, each group two facing pairs; the west bank of a pair
       is mirrored, so both pin edges face a 16.2 um channel between them,
       which holds that pair's write-data and read-data registers
   * - north centre, between the groups
     - register file, AXI4-Lite slave and solver, under their pins
   * - middle band, under the banks
     - crossbar, correlator and least-squares accumulator, centred, because
       every bank feeds the crossbar
   * - south band
     - stream corrector: each phase group's two lanes, input and output
       registers and coefficients above its pins, and the exchange bus for
       the differentiator along the band
   * - south-west corner
     - the three register files side by side, upright, each with its pin
       edge facing east into its own channel, raised 5.4 um above the
       observation pins' escape
   * - south centre
     - clock controller, above ``clk_f1`` and ``clk_f2``

Three register files upright in a column would stand 101 um tall, while only
62 um lie under the 84 um banks, so they stand side by side (review case R2).
Every macro has a keep-out of 1.08 um, cut from the rows, and sits on the row
grid. Tap cells stand every 25 um. The 310 south pins are at a uniform pitch of
0.864 um on M5, 267.8 um in all, in the converter wrapper's order (integration
notes, section Edges and pins).

Spare cells
~~~~~~~~~~~

Spare cells make a logic change possible in metal alone. They stand in
clusters, each holding every kind of cell that a small change needs, in two
stacked rows:

.. list-table::
   :header-rows: 1

   * - kind
     - cells in a cluster
   * - inverter, two-input NAND, two-input NOR
     - two each (``INVx1``, ``NAND2x1``, ``NOR2x1``, RVT)
   * - AOI, OAI, multiplexer, buffer
     - one each (``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``BUFx2``, RVT); the
       kit has no two-input multiplexer, and the design builds its selects
       from AO22 as well
   * - flip-flops
     - two scan flip-flops (``SDFHx1``) and one flip-flop with asynchronous
       set and reset (``DFFASRHQNx1``), the two kinds that the design uses
   * - ties
     - one ``TIEHIx1`` and one ``TIELOx1`` with open outputs, for an input
       that a change must hold
   * - input ties
     - one ``TIELOx1`` and one ``TIEHIx1`` that hold the cluster's inputs

Every data input of a spare is tied low in its own cluster, except the reset
flip-flop's set input, which is tied high, so that the flop is held in reset.
The flip-flops' clock pins join the ``core_clk`` root net at the floorplan,
so that the tree reaches and balances them and a metal change finds them
clocked. With a tied clock pin the timer would count them as unclocked
registers. Outputs stay open. No spare is SLVT. The cells and their tie nets
are marked do-not-touch once the tree is built, which keeps them out of
repair, and the scan stage leaves them off the chains.

The floorplan stage places the clusters after the macros and taps. A lattice
of diamonds of 21.5 um radius (Manhattan) over the core gives the first
clusters, where rows lie. Row points (every fourth row, every micron) that
are still farther than 21.5 um from a cluster then get one, at the free place
within reach that covers most of them; these lie beside the macros and in
the bank channels. The 3.5 um margin to the 25 um reach covers the cluster's
own width and the spacing of the row points. The frozen netlist gives 83
clusters (45 on the lattice), 179.1 um2, 1.42% of the netlist's cell area.
The project's spare check measures the distance from every register to the
nearest unused spare of each kind and the share of the standard-cell area on
a layout. It fails beyond 25 um or outside 1% to 2%.

The revision register's metal field comes from four tie cells, one a bit,
behind a wrapper, since synthesis otherwise drives every constant of the
block from one shared tie. After global placement the placement stage puts
a tie of the other value beside each of them, so that a metal change can
move the bit onto it. Both ties and the bit's net are marked do-not-touch.

A metal-only change starts from a patch to the RTL and the bench (``eco/``),
applied to copies of both; the base RTL stays as it is, so the base layout
builds from the same files as before. The ECO stage synthesizes the copies
with the synthesis stage's script and settings, finds the changed points
and the base nets that the new cones can start from by random simulation of
both netlists, proves by SAT that each new cone built on those nets has the
patched netlist's function, and maps each changed cone onto the spare kinds
alone. The sign-off's equivalence check then compares the whole result with
the patched netlist. Each
mapped cell takes the nearest unused spare of its kind whose pins the base
wiring leaves reachable; a spare whose pins another net's M1 or M2 shapes
cover costs 50 um more, since a short there costs a whole new route. Only
connections change: no cell is added, moved, resized or removed. The changed
nets are then routed in a session of their own on a copy of the layout in
which every other net is held as a special net with its own shapes, and
their wires are copied back. The stage fails on any routing violation or
unreached pin after at most three rounds, each leaving out the spares that
carried violations in the rounds before, and on any other net whose wiring
changed.

Power grid
----------

M1 and M2 rails follow the rows. M5 and M6 straps (5.4 um pitch) run over cells
and macros, and the macros' M4 supply bars join M5 in a macro grid. M7 straps
(0.544 um at 10.8 um) and M8 and M9 straps (1.8 um at 5.6 um, each rail every
5.6 um) carry the current down from the block's supply pins, which are its M9
straps. Signals stop at M7, so M8 and M9 carry supply only, at close to the
deck's largest width (2 um) and its 1 um spacing for wide metal: the first
routed layout had 1.6 um straps at 21.6 um and 25 um and dropped 8.7% on VDD
and 11.0% on VSS, most of it along the M9 straps between bumps. Vias between M6
and M7 and between M8 and M9 keep the cut pitches that the kit's spacing rules
need (0.078 um and 0.114 um).

The IR analysis feeds the grid at the transceiver's bump sites, not along whole
straps. Each rail's bumps stand 50 um apart on a square grid, the two rails
offset by half a pitch in each direction and the array centred on the block, so
that every edge has bumps of both rails within 42 um. Each bump's 16 um pad
lands on the two or three M9 straps of its net beneath it, fed at points 4 um
apart along each. The static drop must stay within 3% on VDD and on VSS.

Clock trees
-----------

One tree below the mux's OR clocks every ``core_clk`` register, the banks and
the register files' read ports. The tree is built from SLVT buffers of 8 to 16
drive strengths, with its wires estimated on M5, and leaf clusters of at most
20 sinks within 30 um. The trunk nets, which drive no register, take a rule of
three times the width and twice the spacing on M6 and M7, since the deck
refuses widths that are even multiples of the minimum. The three calibration
units each have one clock gate at the unit's centre, with a tree of its own
below it. The macros' clock pins are taken off the tree while it is built,
because the builder would give them a tree of their own, clocked well ahead of
the registers. Each then gets a buffer of its own beside its pin, driven from the
net one level above the leaves whose leaf buffers stand nearest the pin. The
banks' clock pins lie at the north end of their pin edges, far from most
leaves, so the banks arrive after the registers (runs r08 and r09).

The ``aclk`` divider is clocked from a shallow tap of the core tree near its
root, so that ``aclk`` arrives with ``core_clk``. Its test mux and the inverter
between them stand beside the divider, and the inverter is a clock-strength
cell, so that the ``aclk`` tree's root buffer drives the wire to the bus slave.
``axi_aclk`` leaves from the ``aclk`` leaf nearest its pin, so that the bus
master's edge arrives with the bus slave's registers. Both clock gates of the
mux stand on their pins after the tree is built, so that the two branches stay
alike.

The constraints are read again once the tree is built, with propagated
clocks, so that the port budgets count from the mean arrival at the
registers. Setup and hold are then repaired at both corners. With both
corners loaded in one session, OpenSTA gives a divided clock the slow corner's
latency up to its divider at the fast corner too, so the flow repairs hold on
``aclk`` paths that the sign-off, one corner at a time, finds met.

Scan
----

Every flip-flop except the reset synchronizers' two asynchronous stages is a
scan flip-flop (ASAP7 SDFH, which has only an inverted output, so the chains
invert). The placement stage swaps them and ties their scan inputs until the
chains are stitched by placement into eight chains, each within one clock root
or across it through a lockup latch, and never ending on a synchronizer's first
stage. A lockup latch stands beside the flip-flop that launches into it, so
that the clock tree reaches it from that flip-flop's leaf, and the long hop to
the next flip-flop is buffered from the latch's output. Clock gates take
``scan_en`` on their test input. Each ``scan_out`` is
the last flip-flop of its chain through an AND gate with ``scan_en``, so it is
0 in operation.

The kit's timing arcs for a scan flip-flop's scan input ignore its select, so
in the functional modes the timer sees the scan hops as paths. Inside one root
they are short and timed as they are. The hops through the lockup latches join
roots that are unrelated in operation, so the functional constraints bound
them by one core period without a hold check, as they do the crossings. A
latch's output drives only the scan input of the next flip-flop, which takes
its data input while ``scan_en`` is 0. The scan stage checks that structure
when it traces the chains.

Timing budgets
--------------

At SS, 0.63 V, 100 C, an F1 stage has 904.22 ps less 27.13 ps of setup
uncertainty, 877.1 ps, of which 5% OCV on cells and nets takes about 40 ps and
a flip-flop's clock-to-output and setup about 70 ps. About 770 ps remain for
logic and wires. No accumulator loop closes a carry chain longer than 24 bits
in one cycle: the correlator's 34-bit sums and the 40-bit least-squares sums
split with a registered carry, and feed-forward adds are split across ranks.
Multipliers take two ranks.

.. list-table::
   :header-rows: 1

   * - path
     - budget at F1
   * - input pin to rank 1 register
     - 904.2 - 361.7 (40% outside) - 27.1 = 515 ps
   * - rank 10 register to output pin
     - 515 ps, for clock-to-output and the wire to the pin
   * - ``obs_data`` to its register (``orx_clk``)
     - 4069.0 - 1830 - 122.1 = 2,117 ps
   * - AXI4-Lite input to its register (``aclk``)
     - 1808.4 - 904.2 (50% outside) - 54.3 = 850 ps
   * - crossing bound (``set_max_delay``)
     - one core period, 904.2 ps (1,162.6 ps in F2). The ``clk_f1`` and
       ``clk_f2`` interlock keeps one F1 period in both modes

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay cancels. The clock gate and OR ahead of the core tree take
about 80 ps at SS, which leaves the tree about 270 ps of the 350 ps insertion
limit.

Verification
------------

The reference model (``model/brora_model.py``) implements the arithmetic of
this document with exact integers, and its own tests cover rounding,
saturation, the differentiator across word boundaries, the full-scale tone of
review case R1, the lag score, its tie rule and both lag tests, and a
closed-loop update. Each unit has a
unit bench under ``tests/unit``, compared with an exact reference of its part
of the arithmetic. The top-level testbench (``tb/``) is self-checking and
written from the interface document and this plan. It checks every output word
bit-exactly, models the DAC and the feedback receiver in closed loop, and
checks every calibration result against the arithmetic above. Its runs are:

.. list-table::
   :header-rows: 1

   * - run
     - contents
   * - ``test=workload``
     - sustained F1 traffic with one full update, then a swap; prints the
       throughput, latency, update-length and lag-lane figures and gives the
       activity for power
   * - ``test=f2``
     - the same in F2, with auto-swap
   * - ``test=switch``
     - F1 to F2 and back under traffic, the second switch during an update;
       every ``axi_aclk`` phase measured at 1 ps
   * - ``test=reset_core``
     - ``rst_core_n`` during bus writes, mid-traffic and mid-capture, with an
       access in the first cycle after it
   * - ``test=reset_orx_axi``
     - ``rst_axi_n`` with transfers in flight, ``rst_orx_n`` mid-capture
   * - ``test=reset_all``
     - all resets together at minimum length from a random state, swept over
       the cycles of a write and of the capture handshake
   * - ``test=collide``
     - the outcomes of the interface document's "Where requests meet"
   * - ``test=swap``
     - two updates without a swap, and swaps of one coefficient kind at a
       time, checked on every word
   * - ``test=abort``
     - ``obs_valid`` low in the first and in a middle capture cycle, and low
       at the start; ``rst_orx_n`` held low at a start and pulsed 0 to 10
       core cycles after it, a start with a swap, and ``CONFIG.clk_sel``
       written just after a start, each followed by a check that the shadow
       set equals the active set
   * - ``test=tone``
     - a high-frequency tone with broadband noise near full scale, a lag
       outside the range, a small white signal with its lag in the last lag
       lane, and a white signal of a few LSB whose ``E``, ``|C|`` and ORX
       energy have their leading ones at bits 14, 11 and 8
   * - ``test=envelope``
     - a quarter-rate carrier whose envelope rises through the window
       (review case S3), which must fail as ambiguous
   * - ``test=carrier``
     - quarter-rate carriers under a rising envelope in F1 and tenth-rate
       carriers in F2 and F1 with auto-swap (review cases S3 and S6), which
       must all fail, then a broadband update, which must be written

The sign-off command runs the bench on the RTL and the netlists, measures
coverage and draws mutants. The project's own scripts cover what it does not:
the floorplan and scan targets (``scripts/check_floorplan.tcl``) and the clock
insertion and skew targets.
