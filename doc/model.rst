Reference model and test cases
==============================

The reference model in ``model/sfbc_model.py`` computes, bit for bit, the
output elements that the decoder sends for a given input stream and given
committed settings. It follows the specification unit by unit: the Gold
sequence and pilot signs, the least-squares estimates, the smoother recursion,
innovations, block noise and reciprocals, the pair list of each symbol type,
interpolation in frequency and time, the pair combiner and the LLR demapper.
Around these it models the input sequence rules (breaks, discard to the next
symbol 0, subcarrier 0), the release decision and order, allocation and the
reserved code, and the settings copies (front-end copy, pending and active
sets).

The model is untimed. It orders events by input beats only, so it gives the
exact elements and their order but says nothing about cycles,
``s_axis_tready`` or output stalls. One run starts from reset. It has no
register file, AXI4-Lite timing, BIST or memory contents, and a reset in
mid-stream is modelled by starting a new run. It needs Python 3.11 and numpy.

Running
-------

.. code-block:: sh

   python3 model/make_cases.py              # write every case in tests/cases/
   python3 model/make_cases.py workload     # write one case
   python3 model/make_cases.py --check      # regenerate in a scratch folder, fail on any difference
   python3 tests/test_model.py              # self-test of the model (pytest also collects it)

The generated files are committed together with their descriptions. A change
of the model or of a description must be followed by a new run of
``make_cases.py``, and ``--check`` shows whether the committed files are
current. The random streams use numpy's ``RandomState``, whose sequence is
frozen across numpy versions, so a description always gives the same files.

Cases
-----

A case is described by ``tests/cases/specs/NAME.json`` and written to
``tests/cases/NAME/``.

================== ====== ======== ======== =====================================================
Case               Beats  Elements Settings Contents
================== ====== ======== ======== =====================================================
workload           12,900 10,800   4        Three whole subframes from symbol 0 and one more
                                            symbol 0, every block allocated, all modulations
                                            mixed per block, settings changed every subframe
                                            (v\ :sub:`shift` 0, 1, 2), noise different per
                                            reference symbol
backpressure       8,700  7,200    3        Two subframes across the end of the radio frame
                                            and a trailing symbol 0, for random output stalls
settings           12,900 5,904    4        v\ :sub:`shift` 3, 4, 5: partial allocation with an
                                            allocated block at code 3 and coefficient 63, then
                                            no allocation, then coefficient 0
fullscale          8,700  7,200    3        Samples reaching −2048 and 2047 without noise.
                                            Innovations reach the 12-bit limit in the first
                                            subframe and reciprocals reach 65535 in the second
breaks             12,820 6,900    7        Start in mid-subframe, a skipped beat, a jump to
                                            symbol 0 in mid-symbol, subcarrier 300, a repeated
                                            beat just after reference symbol 4, a skipped beat
                                            inside reference symbol 4, symbol 140
reset_tail         5,550  3,600    2        Starts at symbol 10 of a subframe, subcarrier 150,
                                            then one subframe and a trailing symbol 0
commit_edge        12,900 8,064    4        Three subframes and a trailing symbol 0 with every
                                            setting different in every subframe
held_release       7,301  5,712    3        A subframe, then symbols 0 to 4 of the next, a
                                            repeated beat right after symbol 4 and 100
                                            discarded beats, then symbols 0 to 4 of the
                                            subframe after with another cell ID, another
                                            modulation in every block and 23 blocks allocated
direct_start       7,200  5,712    3        A subframe, then symbols 0 to 4 of the next with the
                                            last pilot of symbol 4 at subcarrier 299, and right
                                            after its last beat symbol 0 of the subframe after,
                                            with other settings in every block
cut_reference      9,607  3,548    7        A symbol 0 cut after one beat, symbols 0 to 4 with
                                            the last pilot at subcarrier 299, symbols 0 to 4
                                            with symbol 4 cut after one, two and three beats,
                                            each followed at once by symbol 0 of the next
                                            subframe, then a subframe and a trailing symbol 0
sweep_set          1,500  924      1        Symbols 0 to 4 of one subframe with cell ID 137,
                                            coefficient 40, random modulation and 21 blocks
                                            allocated
sweep_reset        1,500  1,100    1        The beats of sweep_set decoded with the registers'
                                            reset values
resume_after_reset 2,700  1,100    2        Symbols 10 to 13 of a subframe, then symbols 0 to 4
                                            of the next, sent after a core reset in the wait
                                            after symbol 9. Only the release of symbols 1 to 4
                                            comes out
register_reset     5,700  4,700    2        A subframe with its own settings, then symbols 0 to
                                            4 of the next with the registers' reset values. The
                                            beats from the second symbol 0 on also stand alone
                                            as the stream after both resets (1,100 elements)
================== ====== ======== ======== =====================================================

The signal and noise levels of the ordinary cases are chosen so that LLRs
spread over the whole range. In the workload 2.9% of the LLRs are saturated
and 4.9% are zero. Each case's ``summary.txt`` gives these figures per
modulation, together with the hard-decision errors against the transmitted
bits, which is a check of the generator and the model together. The settings
case has many zero LLRs in its subframe at coefficient 0, and the fullscale
case is mostly saturated, as intended.

Description format
------------------

==================== ==============================================================
Key                  Meaning
==================== ==============================================================
``seed``             Seed of the random streams
``start_symbol``     Symbol index *n* of the first beat
``start_subcarrier`` Subcarrier of the first beat (default 0)
``subframes``        One entry per subframe in stream order, the first starting at
                     ``start_symbol``, each later one at symbol 0 of the next
                     subframe
``channel``          ``taps`` as [delay in samples of 1/512 of the symbol, power
                     in dB] and ``doppler``, the largest tap rotation in cycles
                     per symbol. Four links with independent tap gains
``signal``           Amplitude of a unit-power transmit signal in sample units
``noise``            Noise standard deviation per I and Q, one value per
                     reference symbol in stream order, used cyclically. Data
                     symbols take the value of the reference symbol that closes
                     their release
``edits``            ``drop`` or ``repeat`` [subframe entry, *l*, *k*], or
                     ``set_index`` [subframe entry, *l*, *k*] with ``n`` or ``k``
                     to overwrite
==================== ==============================================================

A subframe entry holds ``cell_id``, ``coeff``, ``modulation`` (one code for all
blocks, a list of 25 codes, or ``{"random": [codes]}``), ``allocation``, and
optionally ``symbols`` (count, to end the subframe early), ``last_subcarrier``
(last beat of its last symbol) and its own ``channel``. The settings of an
entry are the committed set while its beats are sent, unless the entry also
holds ``committed``, a second set in the same form. The beats are then sent
with the entry's own settings and decoded with ``committed``. It is drawn after
the whole stream, so two descriptions that differ only there give the same
beats.

File formats
------------

Every file starts with one comment line naming the generator and the
description, which ``$readmemh`` skips. All other lines are lower-case hex
without prefix.

``beats.hex`` has one line per input beat, in order, 21 digits:

=========== ===================================================================
Bits        Field
=========== ===================================================================
83:81       0
80:64       ``s_axis_tuser``: symbol *n* in 80:73, subcarrier *k* in 72:64
63:0        ``s_axis_tdata``: antenna 0 I in 15:0, antenna 0 Q in 31:16,
            antenna 1 I in 47:32, antenna 1 Q in 63:48, each a 12-bit value
            sign-extended to 16 bits
=========== ===================================================================

``expect.hex`` has one line per output element, in order, 15 digits:

=========== ===================================================================
Bits        Field
=========== ===================================================================
59:57       0
56          ``m_axis_tlast``
55:53       0
52:36       ``m_axis_tuser``: symbol *n* in 52:45, subcarrier *k* in 44:36
35:0        ``m_axis_tdata``: LLR *i* in bits 6\ *i* + 5 to 6\ *i*
=========== ===================================================================

``settings.hex`` has one line per settings copy that the model makes, 38
digits. A copy is made at every beat with *l* = 0 and *k* = 0 that the input
takes, whether it follows the previous beat or starts a subframe after a
reset or a break. The committed set must equal the row when the beat with
that index is accepted.

=========== ===================================================================
Bits        Field
=========== ===================================================================
151:120     Beat index, counted from 0 over the lines of ``beats.hex``
119:104     Cell ID in 112:104, upper bits 0
103:96      Coefficient in 101:96, upper bits 0
95:32       Modulation in 81:32, block *b* in bits 2\ *b* + 33 to 2\ *b* + 32,
            upper bits 0
31:0        Allocation in 24:0, block *b* in bit *b*, upper bits 0
=========== ===================================================================

``counts.hex`` has three lines of eight digits: the number of beats, of
expected elements and of settings rows.

``summary.txt`` is for people: input range, breaks, each release with its
closing symbol, deciding beat and element count, and per modulation the LLR
histogram, saturated and zero counts.

Where the specification is silent
---------------------------------

The model makes these choices, and the test cases avoid the first two:

- A beat that is out of range is never the start of a subframe, even when
  *n* is a multiple of 14 and *k* is 0 (for example *n* = 140, *k* = 0).
- While the input discards beats, no beat sets ``BREAK``, out-of-range beats
  included.
- Frequency interpolation in a stored reference symbol uses the pilot offsets
  of that symbol's own cell ID. This matters when symbol 0 of the next
  subframe, which closes the release of symbols 12 and 13, has another cell
  ID.
- The symbol field of ``m_axis_tuser`` is the index *n* in the radio frame of
  the element's own symbol.
- Cell IDs 504 to 511 are used as written, in c\ :sub:`init` and
  v\ :sub:`shift`.
