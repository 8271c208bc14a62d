Register bits without a cell
============================

The equivalence proof left every register free, because some register bits of the RTL reach no
output and synthesis builds no cell for them, so the proof could not pair the registers of the
RTL with those of the netlist one to one. This run lists those bits, removes them from the RTL and
then pairs the registers in the proof.

Bits without a cell
-------------------

The RTL at 61ed954 was synthesized with ``make synth BUILD=build/regbits-before``. The list
comes from the register record that synthesis writes beside the netlist
(``synth/stages/ladder.txt``), which gives the fate of every register bit of the RTL. Of 10,869
bits, 10,749 were kept with a flip-flop and 120 were removed as unused, for example::

    u_stage1.active_trail[0]                removed  -  -  -  unused
    u_stage2.u_detector.product_i[15]       removed  -  -  -  unused
    u_stage2.u_detector.split_q[24]         removed  -  -  -  unused

Two further counts agree with it. The RTL elaborated and flattened in Yosys holds 10,869
flip-flop bits, and the netlist holds 10,749 flip-flops (10,461 sg13g2_dfrbpq_1 and 288
sg13g2_dfrbpq_2). A second synthesis run with the list of removed registers turned on gives
the same bits, apart from the four of stage one's ``active_trail``, which it leaves out because
no logic reads them at all.

==============  ========================  ==============  ===========  ====
module          register                  bits            instances    bits
==============  ========================  ==============  ===========  ====
cfr_detector    ``product_i, product_q``  15:0 of 27:0    both stages    64
cfr_detector    ``split_i, split_q``      11:0 and 24     both stages    52
                                          of 24:0
cfr_stage       ``active_trail``          3:0             stage one       4
total                                                                   120
==============  ========================  ==============  ===========  ====

Decision
--------

None of the 120 bits serves a function, so all were removed and none is kept. No register
involved is read back by the host, and none is fixed by an interface. Every removed bit had no
flip-flop, so no scan flop goes either.

* ``product_i`` and ``product_q`` (cycle p+5) hold x * s with the rounding constant of e. The
  error takes bits 27:16 alone, so the registers now store those 12 bits of the rounded product
  and the error register copies them.
* ``split_i`` and ``split_q`` (cycle p+7) hold a * e with the rounding constant of eG. eG takes
  bits 23:12 alone, so the registers now store those 12 bits.
* ``active_trail`` keeps the detector's clock gate open for four cycles after the stage becomes
  inactive. Only stage two has that gate (``GATED``), so the register moved into the gate's
  generate branch and stage one has none.

The expressions that feed the registers are unchanged and only the stored bits differ, so the
behaviour at the ports is the same. The change (e8a7c9e) is in rtl/cfr_detector.sv and
rtl/cfr_stage.sv, and the specification's section Stage pipeline says what the two detector
registers hold.

After the change
----------------

``make synth BUILD=build/regbits`` gave the same cells as before. The netlists differ only in
names: the stored bits of the four detector registers are numbered from 0, and stage two's
register is ``u_stage2.g_gate.active_trail``. The register record lists 10,749 bits, all kept,
and Yosys counts 10,749 flip-flop bits in the RTL, so no register bit without a cell remains.

==================================  ==============  ==============
figure                              before          after
==================================  ==============  ==============
cells, macros included              93,434          93,434
registers                           10,749          10,749
register bits of the RTL            10,869          10,749
bits without a cell                 120             0
area (um2)                          2,207,005.095   2,207,005.095
worst slack, ideal clocks (ns)      -1.6292         -1.6292
==================================  ==============  ==============

The testbench passed on the new RTL
(``signoff run signoff/cfr.toml --only lock,design,bench --out build/regbits-bench -j 4``), with
lock 2 of 2, design 14 of 14 and bench 14 of 14 items, a latency of 296 cycles and a throughput of
100%. The model tests (``python3 -m pytest -q model``) passed, 12 of 12.

Pairing in the proof
--------------------

With the bits gone, the reference that the proof takes from the RTL and the netlist hold the
same 10,760 stores (the 10,749 flip-flops and the 11 clock gates). Pairing the registers against
that reference still failed with no answer, at ``u_stage2.u_allocator.distance``. The 307 bits
that reset to 1 are stored inverted, because the kit's only flip-flop with a set pin is a scan
flop that synthesis may not use, and the equivalence checker pairs a complement only where the
clocks and clears are plain. The core reset is refused as not plain, also with the test-mode
multiplexer replaced by a buffer in a scratch copy of the netlist, because its synchronizer
stages have no reset of their own.

The proof therefore has a second job that pairs every register against the RTL as synthesis
reads it, with the flip-flop cells of the synthesized netlist in place of the RTL registers, and
keeps the first job with free registers against the reference from the RTL. tools/README.rst
gives what each job covers and leaves out.

========================================  =======================  ===========  ===========
run                                       netlist                  ports job    registers job
========================================  =======================  ===========  ===========
``make equiv BUILD=build/regbits``        synthesized, new RTL     pass, 14 s   pass, 13 s
equiv.sh into build/regbits-routed        routed (build/cfr/gds),  pass, 61 s   pass, 62 s
                                          old RTL
equiv.sh into build/regbits-bad           synthesized, with        fail, 64 s   fail, 9 s
                                          equiv_handshake_nor.sed
========================================  =======================  ===========  ===========

Every pass compared all points and left none open: 2,896 in the ports job and 35,143 in the
registers job, which adds the data, clock and clear pins of the 10,760 stores. The bad input is
made by ``sed -f tests/cases/equiv_handshake_nor.sed build/regbits/synth/cfr.v``, which turns one
NAND2 of the control port's handshake into a NOR2. Both jobs reported it not equivalent, and both
named that gate as the suspect.

Not checked
-----------

The layout was not rebuilt from the new RTL, so the routed netlist and the frozen outline still
carry the old register names. The routed netlist passed both jobs against the new RTL, with the
renamed registers paired by behaviour. The whole sign-off, its rtl, gatesim and mutant checks,
and the project's reset and scan checks were not run on the new RTL.
