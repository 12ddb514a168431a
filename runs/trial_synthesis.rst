Trial synthesis and the correlator count
========================================

Both levels were synthesized by the flow (``make corr_tile-synth``, ``make melaka_acq-synth``,
hierarchical, area script, ABC buffers removed) and their cells counted per unit by
``flow/lib/synth_units.py``. The partition came out at 18,898 logic cells with 48 correlators,
18% over the planned 16,000, so it was synthesized again at 36, 40 and 44 correlators from copies
of the RTL with only the parameter's default changed.

=========  ============  ============  =====  ================================
NUM_CORR   cells         logic cells   flops  note
=========  ============  ============  =====  ================================
36         15,484        14,785        3,175
40         17,437        16,642        3,534  nearest the plan, chosen
44         17,736        16,925        3,657
48         19,813        18,898        4,014  the plan's value
=========  ============  ============  =====  ================================

Logic cells are cells without the buffers that ABC adds. signoff's own count at 48 (``size``,
buffers and ties aside) was 18,877. ``NUM_CORR`` is therefore 40. A 3 ms job then takes 26 passes
and 87,750 cycles, and a full sweep 6.49 M cycles (55.5 ms). The locked job-time goal is still the
one for 48 correlators and stands in ``signoff/pending``.

Partition units at 48 correlators against the plan:

==============  ======  =====  =======
unit            cells   flops  planned
==============  ======  =====  =======
corr_array      10,853  1,443  8,300
dump_mag         3,774  1,524  4,000
job_ctrl         1,395    359  1,000
max_search       1,523    219    700
sum_rmw            855     71    900
sum_access         350    216
code_gen           670    137    600
carrier_nco        383     45    500
==============  ======  =====  =======

Top units (first synthesis, before the timing fixes):

==============  ======  =====  =======
unit            cells   flops  planned
==============  ======  =====  =======
channelizer     10,776  1,846  5,500
peak_select      3,464    918  1,300
result_queue     3,016  1,037  2,000
sample_buffer    1,614    457  2,000
requant          1,437    291    700
scheduler        1,141    278    900
reg_file           692    124
apb_regs           354    114  1,400
agc                243     18    400
time_base          239     56
adc_capture         17     15    100
total           23,027  5,160  14,300
==============  ======  =====  =======

The channelizer is the largest miss. Its filter needs 8 multiply-accumulates and its transform
4 complex multipliers to fit the 104-cycle block, and its 1,024-bit history turns every cycle. The
plan's figures are corrected to these, not the design padded or cut. The flops of the per-slot
peak entries (728) alone exceed the plan's peak selection.

Not run: synthesis at 32, 52 and above, which are further from the plan.
