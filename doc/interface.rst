Brora-DPD interface
===================

Brora-DPD sits between the upconverter and the retimers of one four-way
time-interleaved DAC. Every core cycle it takes one word of eight 16-bit
samples and returns one corrected word exactly ten core cycles later. A
register bus on AXI4-Lite configures it, starts calibration updates and reads
their results. This document gives what is seen at the ports and registers,
fully enough to verify the block from. The arithmetic that the registers refer
to is defined in the plan (Brora-DPD plan, sections "Stream arithmetic" and
"Calibration arithmetic").

Ports
-----

All data ports are active high unless the name ends in ``_n``. Sample lane
``i`` of a word is bits ``16*i+15 .. 16*i`` and carries DAC phase ``i mod 4``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - port
     - dir
     - clock
     - function
   * - ``clk_f1``
     - in
     -
     - 1105.92 MHz source clock (DAC rate / 8), selected in F1
   * - ``clk_f2``
     - in
     -
     - 860.16 MHz source clock, selected in F2; scan clock in test mode
   * - ``orx_clk``
     - in
     -
     - 245.76 MHz feedback receiver clock, asynchronous to the others
   * - ``in_data[127:0]``
     - in
     - core
     - eight signed 16-bit samples, lane 0 first in time
   * - ``in_valid``
     - in
     - core
     - ``in_data`` holds a word; a word with ``in_valid`` low counts as eight
       zero samples everywhere
   * - ``out_data[127:0]``
     - out
     - core
     - corrected word, registered; zero while ``out_valid`` is low
   * - ``out_valid``
     - out
     - core
     - ``in_valid`` of the same word, ten core cycles later
   * - ``obs_data[47:0]``
     - in
     - orx
     - four signed 12-bit feedback samples, sample 0 in bits 11..0
   * - ``obs_valid``
     - in
     - orx
     - the feedback receiver delivers samples
   * - ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - in/out
     - axi
     - write address channel
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``,
       ``s_axi_wready``
     - in/out
     - axi
     - write data channel
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - out/in
     - axi
     - write response channel (OKAY 0, SLVERR 2)
   * - ``s_axi_araddr[11:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - in/out
     - axi
     - read address channel
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``,
       ``s_axi_rready``
     - out/in
     - axi
     - read data channel
   * - ``irq``
     - out
     - axi
     - level interrupt, ``EVENTS & IRQ_ENABLE`` not zero, from a register
   * - ``axi_aclk``
     - out
     -
     - register bus clock, half the selected core clock; the bus master runs
       on it
   * - ``rst_core_n``
     - in
     - async
     - core reset, see "Resets"
   * - ``rst_axi_n``
     - in
     - async
     - register bus reset
   * - ``rst_orx_n``
     - in
     - async
     - feedback receiver reset
   * - ``test_mode``
     - in
     - static
     - 0 in operation; 1 selects the scan clocking
   * - ``scan_en``
     - in
     - static
     - 0 in operation; 1 shifts the scan chains
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - scan
     - eight scan chains; ``scan_out`` is 0 in operation

Clock "core" is the selected source clock (``clk_f1`` in F1, ``clk_f2`` in
F2). Clock "axi" is ``axi_aclk``: the master launches on its rising edge and
samples ``s_axi_*`` outputs on its next rising edge. ``in_data`` and
``in_valid`` are sampled on the rising edge of the selected source clock and
``out_data`` and ``out_valid`` change after it. Ports ``test_mode``,
``scan_en`` and ``scan_in`` must be 0 in operation.

Stream
------

A word presented with ``in_valid`` high on core edge ``k`` appears at
``out_data`` after core edge ``k+9`` and is sampled by the retimer on edge
``k+10``. The latency is ten cycles in both modes and after every clock
switch, swap and reset, and the stream never stalls. Each output sample is

.. code-block:: text

   y[n] = sat16((8*g[p]*x[n] + c[p]*D[n] + 2^18*o[p] + 2^19) >> 20),  p = n mod 4
   D[n] = x[n-2] - 8*x[n-1] + 8*x[n+1] - x[n+2]

with the active coefficients of the word's set (``g`` 18-bit unsigned, 1.0 is
2^17; ``c`` 16-bit signed; ``o`` 18-bit signed with two fraction bits). The
shift is arithmetic, so the rounding is half up. The stream index ``n`` counts
every core cycle, so ``D`` of lanes 0 and 1 uses lanes 6 and 7 of the word of
the previous cycle and ``D`` of lanes 6 and 7 uses lanes 0 and 1 of the word of
the next cycle, whether valid or not. Words before the first word after reset
count as zero.

A swap makes the shadow set active between two words. Every word that enters
after the swap is corrected with the new set in full, every earlier word with
the old set in full. The exact word at which a swap lands is not given. A
swap lands at most 8 core cycles after its command takes effect (section
Register map), or 8 core cycles after the swap before it where that is later.
The response to ``COMMAND.swap`` waits for the swap, so no later write takes
effect while it lands.

Register map
------------

Addresses are byte offsets in a 4 KiB window. Every register is 32 bits wide,
reads of unused bits return 0, and ``s_axi_wstrb`` is ignored (every write is
a full word). A read of an address not listed returns 0 with OKAY, and a write
to it, or to a read-only register, is ignored with OKAY. Fields marked
"signed" read sign-extended to 32 bits.

The slave carries out one transfer at a time and passes each write to the
register file before the write's own response. A write takes effect one
``axi_aclk`` cycle after the later of the handshake that completes its
address and data and the taking of the last earlier response. The register
file acts on it in the next core cycle, and "while busy" in this document
refers to ``STATUS.busy`` in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x42524F44
     - block identifier
   * - 0x004
     - ``CONFIG``
     - RW
     - 0
     - [0] ``clk_sel``: 0 F1, 1 F2. [1] ``auto_swap``: swap after every
       written update
   * - 0x008
     - ``COMMAND``
     - WO
     - 
     - [0] ``start``: start an update. [1] ``swap``: make the shadow set
       active. A write with neither bit set has no effect and is answered
       OKAY, also while busy. Reads return 0
   * - 0x00C
     - ``START_DELAY``
     - RW
     - 0
     - [7:0] core cycles from the first reference word to the observation
       start request
   * - 0x010
     - ``STEP``
     - RW
     - 128
     - [8:0] step size, in 1/256
   * - 0x014
     - ``STATUS``
     - RO
     - 0
     - [0] ``busy``: an update runs. [6:4] ``stage``: 0 idle, 1 capture, 2
       lag search, 3 accumulation, 4 solve, 5 shadow write. [10:8]
       ``result`` of the last update: 0 none since reset, 1 written, 2
       aborted, 3 failed. [16] ``active_set``: physical set now active
   * - 0x018
     - ``EVENTS``
     - RW1C
     - 0
     - [0] ``done``: an update ended (any result). [1] ``aborted``: an
       update was aborted. [2] ``swapped``: a swap landed. Each bit is set
       by its event and cleared by writing 1
   * - 0x01C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [2:0] enables of the ``EVENTS`` bits onto ``irq``
   * - 0x020
     - ``LAG``
     - RO
     - 0
     - [9:0] lag found by the last lag search. ``LAG`` and ``PEAK`` both
       read 0 after a search in which every ``C(d)`` was zero
   * - 0x024
     - ``PEAK``
     - RO
     - 0
     - [31:0] magnitude of the correlation ``C`` at that lag, shifted right
       by 2
   * - 0x028
     - ``UPDATE_CYCLES``
     - RO
     - 0
     - [15:0] length of the last update in core cycles (section
       Calibration update), saturating at 65535
   * - 0x02C
     - ``ABORT_CAUSE``
     - RO
     - 0
     - [0] feedback receiver reset. [1] clock select changed. [2]
       ``obs_valid`` low during the observation capture. Holds the
       conditions present in the cycle of the abort, cleared at the next
       start
   * - 0x030
     - ``REF_ADDR``
     - RW
     - 0
     - [10:0] reference word index to read back; a write loads ``REF_DATA``
   * - 0x034 .. 0x040
     - ``REF_DATA0`` .. ``REF_DATA3``
     - RO
     - 0
     - bits 31..0 up to 127..96 of the reference word (lanes 0 and 1 in
       ``REF_DATA0``, lane 0 in bits 15..0)
   * - 0x044
     - ``OBS_ADDR``
     - RW
     - 0
     - [8:0] observation word index (0 to 383); a write loads ``OBS_DATA``,
       and an index above 383 loads 0
   * - 0x048, 0x04C
     - ``OBS_DATA0``, ``OBS_DATA1``
     - RO
     - 0
     - bits 31..0 and 47..32 of the observation word
   * - 0x050
     - ``REVISION``
     - RO
     - 0x00000200
     - [3:0] ``metal``: metal revision. [15:8] ``base``: base-layer
       revision
   * - 0x100 + 16p
     - ``ACTIVE_GAIN[p]``
     - RO
     - 0x20000
     - [17:0] gain of phase p in the active set
   * - 0x104 + 16p
     - ``ACTIVE_DELAY[p]``
     - RO
     - 0
     - [15:0] signed delay coefficient
   * - 0x108 + 16p
     - ``ACTIVE_OFFSET[p]``
     - RO
     - 0
     - [17:0] signed offset, two fraction bits
   * - 0x200 + 16p
     - ``SHADOW_GAIN[p]``
     - RW
     - 0x20000
     - [17:0] gain of phase p in the shadow set
   * - 0x204 + 16p
     - ``SHADOW_DELAY[p]``
     - RW
     - 0
     - [15:0] signed
   * - 0x208 + 16p
     - ``SHADOW_OFFSET[p]``
     - RW
     - 0
     - [17:0] signed
   * - 0x300 + 16p
     - ``FIT_GAIN[p]``
     - RO
     - 0
     - [31:0] signed, fitted gain alpha of phase p, 24 fraction bits
   * - 0x304 + 16p
     - ``FIT_DELAY[p]``
     - RO
     - 0
     - [31:0] signed, fitted delay term beta, 24 fraction bits
   * - 0x308 + 16p
     - ``FIT_OFFSET[p]``
     - RO
     - 0
     - [31:0] signed, fitted offset gamma, 8 fraction bits

The phase index ``p`` runs from 0 to 3. The reset values of the active and
shadow sets are the identity (gain 2^17, delay and offset 0).

``REVISION`` is a constant of the layout and ignores reset. The base field
changes only with new base layers. The metal field is set by metal alone, so
it tells apart layouts that share their base layers. Release 1.2 reads
0x00000100, release 1.3, the metal-only change of release 1.2's layout, reads
0x00000101, and release 1.4, a new base layout, reads 0x00000200.

Calibration update
------------------

A write of ``COMMAND.start`` while idle starts an update. ``busy`` is set 3
core cycles after the write takes effect, or after the swap has landed when
the write also sets ``swap``. The update runs these stages in order, and
``STATUS.stage`` shows the one in progress.

1. The active set, after any swap that is still landing, is copied into the
   shadow set. The reference capture writes the 2,048 words that enter the
   input register from 5 core cycles after the start takes effect, or later
   while a swap is landing or an earlier observation capture is finishing,
   invalid words as zeros. Reference word ``w`` (0 to 2,047) holds samples
   ``8w`` to ``8w+7`` of the capture, so capture sample ``n`` is lane
   ``n mod 8`` of word ``n div 8``.
2. ``START_DELAY`` core cycles after the first reference word, a request
   crosses into ``orx_clk``. The observation capture then stores the 384
   words on ``obs_data`` of 384 consecutive ``orx_clk`` cycles. ORX sample
   ``m`` (0 to 1,535) is sample ``m mod 4`` of observation word ``m div 4``.
   The capture ends with an acknowledge back to the core side.
3. The lag search scores every lag ``d`` in 0 to 1,023 by ``L(d)``, the
   base-2 logarithm of ``C(d)^2 / E(d)`` as the plan computes it (section
   "Lag search"), where ``C(d) = sum over m = 0..63 of y[m] * x[K*m + d]``
   and ``E(d) = sum over m = 0..63 of x[K*m + d]^2``, ``y`` is the ORX
   sample, ``x`` the capture sample and ``K`` is 9 in F1 and 7 in F2. The
   lag of the highest score wins, of equal scores the smallest. The search
   also finds the rival, the best lag whose remainder modulo 4 differs from
   the winner's, and the energy ``Y`` of ``y[0..63]``.
4. The accumulation forms, for every phase, the eight sums of the plan
   (section "Calibration arithmetic") over all 1,536 ORX samples at that
   lag.
5. The solver fits gain, delay term and offset of every phase and computes
   the new shadow set, shadow = active + step x correction. ``FIT_*`` read 0
   from the second core cycle of this stage until the solver writes them. The
   solver takes the phases in order 0 to 3 and stops at a singular one, whose
   ``FIT_*`` and those of later phases read 0. A mean gain below the plan's
   bound fails after all four fits, and ``FIT_*`` then hold them.
6. ``STATUS.stage`` shows 5 for two core cycles. The shadow set is written in
   the first, ``result`` becomes 1 (written) at the end of the second, and
   with ``CONFIG.auto_swap`` set a swap follows at once.

The update fails (``result`` 3, shadow set left as copied in stage 1) when
every ``C(d)`` is zero, when the winner explains less than half of ``Y``, when
the rival scores within four times the winner's shortfall from a perfect fit
(the plan gives both tests), or when the fit is singular as the plan defines
it. ``LAG`` and ``PEAK`` hold the winner after a failed lag test too. An update
that fails in the lag search ends with it, so the accumulation, the solver and
the shadow write do not run and ``FIT_*`` keep their values.

An update ends as aborted (``result`` 2, ``EVENTS.aborted``, cause in
``ABORT_CAUSE``, shadow set left as copied in stage 1) when, between its
start and the shadow write, ``rst_orx_n`` is asserted, ``CONFIG.clk_sel`` is
written with a new value, or ``obs_valid`` is low in any of the 384 cycles of
the observation capture, the first included. An aborted update ends once the
capture or calculation in progress has finished, within the update-length
bound. An update aborted before its reference capture has started first
copies the active set into the shadow set, after any landing swap has
settled, and ends with ``UPDATE_CYCLES`` at most 10.

Every end sets ``EVENTS.done`` and clears ``busy``. ``UPDATE_CYCLES`` then
holds the length, the number of core cycles for which ``busy`` was set. With
8 lag lanes an update takes at most 18,000 core cycles (6,000 + 96,000 /
lanes in general).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - write to a ``SHADOW_*`` register while ``busy``
     - refused with SLVERR, no effect
   * - ``COMMAND.swap`` while ``busy``
     - refused with SLVERR, and the whole write has no effect
   * - ``COMMAND.start`` while ``busy``
     - refused with SLVERR, the running update goes on
   * - ``start`` and ``swap`` in one write while idle
     - the swap lands first, then the update starts and copies the new
       active set
   * - two swaps less than 8 core cycles apart
     - the second lands 8 core cycles after the first
   * - solver write and AXI write to the shadow set
     - cannot meet, since the second is refused while ``busy``
   * - ``REF_ADDR`` or ``OBS_ADDR`` written while ``busy``
     - refused with SLVERR, ``*_DATA`` keeps its value
   * - a read and a write, to any two registers
     - carried out in the order in which the slave accepts them, a write
       counting from the first of its address and data. Accepted in the same
       cycle, the write goes first, so the read returns the written value
   * - read of ``*_DATA`` after a write of ``*_ADDR``
     - returns the addressed word, since the write response waits for it
   * - ``CONFIG.clk_sel`` changed while ``busy``
     - the update ends as aborted (cause 1), and the clock switches
   * - ``CONFIG.clk_sel`` written with its current value
     - no effect on a running update
   * - ``START_DELAY`` or ``STEP`` written while ``busy``
     - the write is made, and which value the running update uses is free
   * - ``EVENTS`` bit set by an event in the cycle of its clearing write
     - the bit stays set
   * - auto-swap and ``COMMAND.swap`` at the end of an update
     - a ``COMMAND.swap`` while ``busy`` is refused with SLVERR. Any later
       one is a second swap of the same shadow set and changes
       ``STATUS.active_set`` again
   * - ``rst_core_n`` during an update
     - the update ends without an event and every register returns to
       reset; ``result`` reads 0
   * - ``rst_orx_n`` during an update
     - the update ends as aborted (cause 0)
   * - ``rst_axi_n`` during an update
     - the update goes on

Clock switch
------------

A write of ``CONFIG.clk_sel`` moves the core clock to the other source. The
switch stops the core clock for a few cycles of each source and never gives a
high or low phase shorter than half the F1 period (452 ps), on the core clock,
on ``axi_aclk`` or inside the block. Input words presented while the core
clock stops are lost. Output words are correct again at most 64 core cycles
after the switch, and the latency is ten cycles throughout. The register bus
runs on through the switch at half the new rate. Reset returns the clock to
F1.

Resets
------

Each reset pin is asynchronous. Inside the block it enters a synchronizer in
every clock domain that it clears, and both its assertion and its release take
effect on that domain's clock. The clocks keep running through every reset.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - reset
     - effect alone
     - minimum length
   * - ``rst_core_n``
     - clears the stream (``out_valid`` and ``out_data`` low within 8 core
       cycles), the update sequencer, both captures and the register file;
       the coefficient sets return to the identity and the clock to F1. The
       reference banks and the observation register files keep their
       contents. The bus slave accepts no new transfer and answers every
       transfer that it has accepted with SLVERR. ``axi_aclk`` keeps running
     - 100 ns
   * - ``rst_orx_n``
     - clears the observation write side; an update in progress ends as
       aborted
     - 50 ns
   * - ``rst_axi_n``
     - clears the bus slave, and no transfer in flight gets a response. A
       write in flight may or may not take effect. Registers keep their
       values. ``irq`` is low while it is asserted
     - 50 ns

The lengths cover four synchronizer stages in the slowest clock that each
reset clears (``orx_clk``, 4.07 ns), the return of the clock mux to F1, and
the ten-rank stream pipeline. While a reset is in effect, no port behind it
accepts a transfer: ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are low under ``rst_core_n`` and ``rst_axi_n``, and input
words are not corrected (``out_valid`` low). A transfer may start in the first
cycle after the reset pin is released. The slave accepts it once the internal
reset has ended, which is at most 8 ``axi_aclk`` cycles later, and input words
presented from the 8th core cycle after release are corrected.

Test mode
---------

With ``test_mode`` high every register runs from ``clk_f2`` through a test mux
at each clock root, and ``scan_en`` high shifts the eight chains from
``scan_in`` to ``scan_out``. Scan shift is specified at 100 MHz.
