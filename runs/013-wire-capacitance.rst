013: wire capacitance against sign-off's extraction
===================================================

The requirement asks that the wire capacitance from the per-layer RC on
routed lengths lie within 15% of the extracted value for 90% of the nets over
20 um. Run 010 read 52.2%, but against the layout tool's own extraction, and
with the platform's RC. We first checked what "extracted" should be, then
looked at which nets miss, and then tried two tables. Runs 013 to 018 are full
layouts at eight threads (``make final``) of the flow as it stood at each step,
each judged after routing. Run 020 is the layout of the committed flow. The figure is measured by ``scripts/correlate_wires.py``.

Which extraction
----------------

Sign-off extracts the final DEF with OpenROAD's extractor, the kit's
``rcx_patterns.rules``, its first model and the platform's cut resistances.
The layout tool's own extraction of the same routed layout read more wire
capacitance, net by net (15,106 nets of run 010 over 20 um):

.. list-table::
   :header-rows: 1

   * - Extraction of run 010, against sign-off's
     - p10
     - Median
     - p90
   * - layout tool, as the flow ran it
     - 1.011
     - 1.078
     - 1.131
   * - layout tool, ``-context_depth 2``
     - 0.995
     - 1.063
     - 1.110
   * - layout tool, ``-cc_model 1``
     - 0.935
     - 1.013
     - 1.066
   * - OpenROAD with sign-off's settings, from the final DEF
     - 1.000
     - 1.000
     - 1.000

So the flow now extracts each routed stage with OpenROAD, exactly as sign-off
does (``flow/extract.tcl``). That also explains the hold figure of run 010:
its ECO repaired hold to +5 ps on 8% more capacitance than sign-off read,
which slowed the short paths, and sign-off found +0.03 ps. On run 013 the
ECO's final reading was setup +19.2 ps and hold +5.0 ps, and sign-off's timing
(``--only slack,electrical``) read +19.28 ps and +4.62 ps.

Which nets miss
---------------

With the platform's RC against sign-off's extraction of run 010, 54.7% of the
nets were within 15%. By the top layer that a net reaches:

.. code-block:: text

   top layer     nets   within     p10  median     p90
   M2               4     0.0%   1.655   1.748   1.791
   M3             217    17.5%   0.996   1.430   1.894
   M4            1643    47.8%   0.900   1.138   1.544
   M5            3958    59.5%   0.880   1.064   1.475
   M6            4501    51.5%   0.827   1.031   1.561
   M7            4783    57.9%   0.826   1.016   1.356
   all          15106    54.7%   0.846   1.049   1.478

The medians are off on M3 and M4, but the spread is what misses. By kind of
net (estimate over extracted):

.. code-block:: text

   nets                                count  within    p10 median    p90
   length 20-30 um                      4032   58.2%  0.845  1.039  1.356
   length 50-100 um                     4477   52.8%  0.843  1.054  1.615
   length over 100 um                   1268   30.4%  0.903  1.288  1.703
   M2 and M3 over half the length       2769   55.8%  0.884  1.080  1.463
   vias per um under 0.2                2184   18.8%  1.014  1.444  1.873
   vias per um over 0.8                 6252   67.2%  0.845  0.994  1.270
   within 5 um of a macro               5071   45.3%  0.853  1.107  1.635
   away from the macros                10035   59.5%  0.844  1.028  1.356
   two pins                             4064   39.0%  0.851  1.161  1.734
   coupling share under 0.3             2506    7.1%  1.179  1.463  1.892
   coupling share 0.5 to 0.7            7155   78.8%  0.834  0.943  1.104
   coupling share over 0.7               872   36.0%  0.723  0.818  0.978

Short stubs and M2-heavy nets are not the problem. The nets that miss are
long straight wires with few vias, two-pin nets and nets beside the tables,
all read too high, and crowded wires, read too low. The common factor is the
coupling to neighbours on the same layer. It is about half of a net's
capacitance (median share 0.51) and runs from 0.027 to 0.136 fF/um between
the 10th and 90th percentiles, while ground capacitance stays between 0.064
and 0.097 fF/um. A per-layer estimate has no way to tell a lone wire from a
crowded one. Even the best table that we could search for on run 010 alone,
layer by layer for the largest share, reached 56.96%, and one that also
counted each via type and each pin reached 60%.

Attempts
--------

1. Run 013: the capacitance of each layer from the kit's extraction rules at
   the neighbour spacing fitted to run 010 (``flow/techsetup.py``), used at
   every estimate stage, with the trunk and clock changes of run 014's record.
   57.0% within 15%, median 1.077.
2. Runs 014 to 020: the spacing fitted to runs 010 and 013 together. 58.7% on
   run 014, 59.5% on run 013's layout, 57.0% on run 018 and 58.0% on run 020,
   median 1.026.

.. list-table::
   :header-rows: 1

   * - Table, on run 018's layout
     - Within 15%
     - p10
     - Median
     - p90
   * - platform's RC
     - 55.2%
     - 0.851
     - 1.054
     - 1.437
   * - attempt 1
     - 56.5%
     - 0.859
     - 1.058
     - 1.440
   * - attempt 2 (committed)
     - 57.0%
     - 0.826
     - 1.017
     - 1.376

The table now carries no bias, and its values follow the kit's rules at a
stated spacing, but the spread stays. A third attempt would have to make the
coupling itself uniform, for example double spacing on every signal net. That
would halve the routing tracks, and global routing already overflows at a few
spots mid-band (run 010's congestion report), so we did not try it. The figure
stays open in ``signoff/pending`` at 58.0% (run 020).
