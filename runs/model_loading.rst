Modelling study of the solver loading
=====================================

This record covers the two design-review cases that rest on the solver
numerics: a subband uplink (Design review, R3) and leakage that reaches the
receiver inverted or at another phase, where a real loading added to R can
cancel a weak eigenvalue. Every adopted solve below is the bit-exact model
(solve and update of the Reference model). The plain loaded solve
(R + delta c_tt I) g = p and the unloaded solve R g = p are double-precision
references with the same step conversion and saturation.

The run was:

.. code-block:: sh

   make model-study
   # python3 model/study_loading.py --out build/model/study_loading.txt

It takes about 8 seconds on one core. Each loop runs 16 iterations of
2,048-sample blocks through the bit-exact corrector and correlations, starting
from zero taps on antenna 0 of a scenario with a flat receive imbalance of
0.4 dB and 3 degrees (image 29.2 dB below the direct path), leakage with a
0.2 echo one sample later, a downlink 10 dB below the leakage on the free
bins, and noise 60 dB down. The image is given in dB below the direct path
in two ways, both computed from the committed taps and the true K1 and K2:
over the mirror of the uplink band, where the leakage image lands, and over
the full band, which is what a full-band downlink sees. Shifts are written
delta_shift/mu_shift/pivot_shift, so 8/1/12 are the reset values. The
largest tap is the largest magnitude of any coefficient part over the run,
against 32,768 for full scale.

Subband uplink
--------------

The uplink fills 16% or 20% of the band, centred at a quarter of the sample
rate, with leakage gain 0.5 at 30 degrees and no residual delay.

=  =======  ======================  =========  =============  ===========  =============  ===========  ===========
T  subband  solve and shifts        outcomes   band dB start  band dB end  full dB start  full dB end  largest tap
=  =======  ======================  =========  =============  ===========  =============  ===========  ===========
4  16%      reset shifts 8/1/12     pivot 16   -29.2          -29.2        -29.2          -29.2        0          
4  16%      shifts 8/1/20           commit 16  -29.2          -44.6        -29.2          -12.9        6945       
4  16%      shifts 4/3/12           commit 16  -29.2          -46.4        -29.2          -34.3        520        
4  16%      unloaded float, mu 1/2  commit 16  -29.2          -44.2        -29.2          -13.5        17294      
4  20%      reset shifts 8/1/12     pivot 16   -29.2          -29.2        -29.2          -29.2        0          
4  20%      shifts 8/1/20           commit 16  -29.2          -42.4        -29.2          -11.8        4798       
4  20%      shifts 4/3/12           commit 16  -29.2          -48.0        -29.2          -34.4        597        
4  20%      unloaded float, mu 1/2  commit 16  -29.2          -40.5        -29.2          -3.7         13386      
6  16%      reset shifts 8/1/12     pivot 16   -29.2          -29.2        -29.2          -29.2        0          
6  16%      shifts 8/1/20           commit 16  -29.2          -49.6        -29.2          -12.0        6366       
6  16%      shifts 4/3/12           commit 16  -29.2          -45.9        -29.2          -34.3        545        
6  16%      unloaded float, mu 1/2  commit 16  -29.2          -49.4        -29.2          -9.9         19330      
6  20%      reset shifts 8/1/12     pivot 16   -29.2          -29.2        -29.2          -29.2        0          
6  20%      shifts 8/1/20           commit 16  -29.2          -42.3        -29.2          -11.3        5541       
6  20%      shifts 4/3/12           commit 16  -29.2          -47.9        -29.2          -35.1        616        
6  20%      unloaded float, mu 1/2  commit 16  -29.2          -42.4        -29.2          -3.2         13670      
=  =======  ======================  =========  =============  ===========  =============  ===========  ===========

At the reset shifts every block is a pivot discard. The loaded pivots along
the directions that the subband does not excite are about 2^-16 c_tt^2,
while the first pivot is about T :math:`|h|^2` c_tt^2, so their ratio is below
2^-12. The loop never updates, which is safe, but it does not correct.

With pivot_shift raised to 20 the adopted solve updates every block. The taps
stay bounded, at most 6,945 (0.21 of full scale), against 19,330 for the
unloaded solve, and the leakage image falls by 13 to 20 dB. The full-band
image, however, rises from -29.2 dB to between -11.3 and -12.9 dB. The
block estimate carries noise of about c_tt / sqrt(2048) from the direct
leakage term and the downlink, and at delta = 2^-8 that noise moves the taps
along the weakly observed directions. Those directions lie outside the
uplink band, so the taps add image there. The unloaded solve behaves the same
way with larger taps, which is the failing case of the review. The
loading at delta = 2^-8 bounds the taps but does not keep the full-band image
from getting worse.

With delta_shift 4 and mu_shift 3 the leakage image falls to between -45.9
and -48.0 dB, the full-band image improves to between -34.3 and -35.1 dB, the
largest tap stays under 620, and pivot_shift 12 discards nothing. The larger
loading stops the drift outside the band, and the smaller step averages the
block noise over about eight blocks.

T = 4, subband 20%, per iteration:

=========  =============  =======  =======  ===========  =============  =======  =======  ===========
iteration  8/1/20 metric  band dB  full dB  largest tap  4/3/12 metric  band dB  full dB  largest tap
=========  =============  =======  =======  ===========  =============  =======  =======  ===========
1          43478          -34.7    -23.1    1469         43478          -30.2    -29.9    76         
2          10466          -38.1    -19.1    2249         32345          -31.4    -30.6    165        
3          8654           -41.5    -20.0    2160         38379          -32.7    -31.3    230        
4          2296           -40.9    -14.7    3561         28450          -33.9    -32.1    290        
5          11933          -41.5    -14.9    3610         21668          -35.1    -32.8    343        
6          2755           -40.7    -21.1    1703         6955           -35.6    -32.5    326        
7          6288           -40.6    -19.0    2731         16626          -36.8    -32.9    339        
8          2642           -40.2    -18.6    2672         16217          -38.6    -33.5    394        
9          3243           -42.5    -21.5    1962         20867          -40.7    -33.9    446        
10         9833           -43.8    -34.5    938          3267           -41.7    -34.2    489        
11         2472           -43.4    -20.1    2354         7492           -43.2    -34.3    519        
12         1408           -40.7    -14.4    3666         8564           -45.3    -34.7    552        
13         1700           -39.4    -15.6    3094         3069           -45.1    -34.6    597        
14         3006           -40.0    -16.5    3542         4852           -46.6    -34.4    555        
15         4084           -43.1    -12.1    4798         572            -46.9    -34.4    544        
16         4196           -42.4    -11.8    4377         5707           -48.0    -34.4    514        
=========  =============  =======  =======  ===========  =============  =======  =======  ===========

T = 6, subband 20%, per iteration:

=========  =============  =======  =======  ===========  =============  =======  =======  ===========
iteration  8/1/20 metric  band dB  full dB  largest tap  4/3/12 metric  band dB  full dB  largest tap
=========  =============  =======  =======  ===========  =============  =======  =======  ===========
1          44534          -34.7    -20.9    1284         44534          -30.3    -30.0    86         
2          10798          -38.1    -18.4    2104         32893          -31.4    -30.5    186        
3          9038           -41.5    -18.5    2081         39490          -32.7    -31.5    258        
4          3095           -41.6    -13.4    3759         30321          -33.9    -32.3    315        
5          14096          -44.7    -12.5    4438         22491          -35.1    -33.2    368        
6          3864           -39.2    -17.7    2496         8180           -35.6    -32.4    296        
7          11583          -40.3    -15.6    2475         20571          -36.7    -32.7    325        
8          3251           -41.2    -15.3    2645         16403          -38.4    -33.4    395        
9          4969           -42.6    -16.0    2884         23150          -40.7    -34.2    427        
10         15152          -42.9    -15.2    4397         6046           -41.6    -34.6    466        
11         2747           -42.7    -12.3    5520         7503           -43.0    -34.8    494        
12         3841           -40.4    -10.2    5541         10599          -45.5    -35.5    564        
13         2835           -39.9    -10.9    4948         4034           -45.5    -35.6    616        
14         7641           -41.5    -11.7    5036         8335           -46.5    -35.1    547        
15         5076           -43.2    -11.5    4821         966            -46.4    -35.0    525        
16         9744           -42.3    -11.3    5038         11342          -47.9    -35.1    527        
=========  =============  =======  =======  ===========  =============  =======  =======  ===========

The two 16% cases behave the same way and are printed by the same run.

Leakage phase and weak mode
---------------------------

The uplink fills 18% of the band with a transmit floor 34 dB down, so the
Toeplitz matrix of the reference has a weak eigenvalue near 0.001 c_tt.
Eigenvalues of the reference Toeplitz matrix (c_tt = 1): 1.08e-03, 1.07e-02, 4.68e-01, 3.52e+00. The leakage gain is 1 with no echo, so at 180 degrees x is -t plus
the image, and R has an eigenvalue at -0.00101 c_tt. delta = 2^-8 and
mu = 1/2, as in the review.

The first table is a noise-free loop at the correlation level: c is formed
from the reference's own correlation, p = R (w - w_opt) exactly, and the
solve and update are applied as in the sampled loop. The growth factor is the
ratio of the weak-mode component of w - w_opt after and before an update.
In theory it is :math:`|1 - \mu\lambda / (\lambda + \delta)|` for the plain solve
and :math:`1 - \mu|\lambda|^2 / (|\lambda|^2 + \delta^2)` for the adopted one.

=========  =================  ============  ==========  ==============  ============
phase deg  weak mode / c_tt   plain theory  plain loop  adopted theory  adopted loop
=========  =================  ============  ==========  ==============  ============
0          0.00101+0.00003j   0.897         0.900       0.969           0.971       
45         0.00073-0.00070j   0.914         0.918       0.969           0.972       
90         0.00003-0.00101j   0.973         0.975       0.969           0.971       
135        -0.00070-0.00073j  1.086         1.087       0.969           0.970       
157.5      -0.00092-0.00041j  1.146         1.147       0.969           0.970       
180        -0.00101-0.00003j  1.175         1.175       0.969           0.970       
-135       -0.00073+0.00070j  1.095         1.095       0.969           0.972       
-90        -0.00003+0.00101j  0.979         0.978       0.969           0.971       
-45        0.00070+0.00073j   0.916         0.917       0.969           0.971       
=========  =================  ============  ==========  ==============  ============

The plain solve amplifies the weak mode at every phase from 135 to 225
degrees, by 1.175 an iteration for inverted leakage, and its loop figures
match the theory to the third digit. The adopted solve shrinks it by 0.969 to
0.972 at every phase.

The sampled loops at 180 degrees, plain solve first, then the adopted solve
at shifts 8/1/20:

=========  =======  ================  ================  ==================  ===========
iteration  metric   weak-mode growth  image in band dB  image full band dB  largest tap
=========  =======  ================  ================  ==================  ===========
1          38227    45.685            -33.7             -8.4                6980       
2          25000    1.411             -39.8             -5.5                9960       
3          2437     1.713             -41.3             -0.8                17515      
4          1025     1.360             -38.1             1.9                 25306      
5          1357     1.555             -34.1             5.7                 31842      
6          2508     1.073             -21.0             6.3                 32767      
7          348816   1.039             -18.1             6.7                 32768      
8          685040   1.018             -15.8             6.8                 32768      
9          441469   1.047             -9.7              7.4                 32768      
10         813614   1.003             -9.3              7.4                 32768      
11         791393   0.991             -10.2             7.3                 32768      
12         1045346  0.986             -12.3             7.1                 32768      
13         495553   0.990             -14.1             7.0                 32768      
14         346284   0.964             -16.6             6.7                 32768      
15         507698   1.000             -21.7             6.6                 32768      
16         130082   1.010             -20.4             6.7                 32768      
=========  =======  ================  ================  ==================  ===========

=========  ======  ================  ================  ==================  ===========
iteration  metric  weak-mode growth  image in band dB  image full band dB  largest tap
=========  ======  ================  ================  ==================  ===========
1          38227   11.026            -33.8             -19.9               1772       
2          24989   0.755             -40.3             -23.0               1407       
3          2405    1.702             -45.0             -18.6               2697       
4          987     1.195             -42.2             -16.3               3851       
5          1274    1.052             -42.1             -15.8               3021       
6          2610    0.898             -41.7             -16.6               2721       
7          3924    1.005             -43.9             -17.0               2885       
8          1678    1.174             -44.8             -15.6               3587       
9          321     1.025             -46.2             -15.6               3241       
10         3693    1.244             -44.9             -14.0               4409       
11         9092    1.281             -42.0             -11.7               6131       
12         663     0.686             -41.6             -15.0               3972       
13         8140    1.142             -46.4             -14.0               4527       
14         3767    0.753             -39.1             -15.7               3482       
15         3121    0.981             -42.4             -15.9               2833       
16         3902    0.766             -44.8             -18.4               2455       
=========  ======  ================  ================  ==================  ===========

With the plain solve the taps reach full scale by iteration 6 and the leakage
image ends at -20.4 dB, 9 dB worse than with no correction. The adopted solve
keeps the leakage image between -39 and -46 dB from iteration 2 on, but its
full-band image drifts up to between -11.7 and -18.6 dB from iteration 3 on,
for the reason found in the subband case. The summary over four phases, with the proposed shifts
added:

=========  =======================  ===========  =============  ===========  =============  ===========  ===========
phase deg  solve and shifts         mean growth  band dB start  band dB end  full dB start  full dB end  largest tap
=========  =======================  ===========  =============  ===========  =============  ===========  ===========
0          plain float, shifts 8/1  1.003        -29.2          -44.8        -29.2          -13.7        12733      
0          adopted, shifts 8/1/20   1.039        -29.2          -44.5        -29.2          -12.9        7995       
0          adopted, shifts 4/3/12   1.002        -29.2          -50.4        -29.2          -34.6        548        
90         plain float, shifts 8/1  1.012        -29.2          -42.1        -29.2          -13.0        12249      
90         adopted, shifts 8/1/20   1.053        -29.2          -43.3        -29.2          -13.5        7218       
90         adopted, shifts 4/3/12   1.001        -29.2          -46.7        -29.2          -33.7        555        
180        plain float, shifts 8/1  1.105        -29.2          -20.4        -29.2          6.7          32768      
180        adopted, shifts 8/1/20   1.036        -29.2          -44.8        -29.2          -18.4        6131       
180        adopted, shifts 4/3/12   1.001        -29.2          -44.3        -29.2          -34.0        531        
-90        plain float, shifts 8/1  1.076        -29.2          -43.3        -29.2          -2.3         18241      
-90        adopted, shifts 8/1/20   1.045        -29.2          -46.2        -29.2          -15.9        6451       
-90        adopted, shifts 4/3/12   0.999        -29.2          -45.9        -29.2          -34.8        494        
=========  =======================  ===========  =============  ===========  =============  ===========  ===========

In the sampled loops the weak-mode component is driven by block noise more
than by the deterministic factor, so the mean growth there is not a
measurement of that factor.

Residual leakage delay
----------------------

A full-band uplink at 45 degrees with 0, 1 or 2 samples of delay between t
and x that tx_offset does not remove.

==============  =============  =========  =============  ===========  ===========
residual delay  shifts         outcomes   full dB start  full dB end  largest tap
==============  =============  =========  =============  ===========  ===========
0               shifts 8/1/20  commit 16  -29.2          -29.2        1549       
0               shifts 4/3/12  commit 16  -29.2          -44.3        728        
1               shifts 8/1/20  commit 16  -28.8          -13.2        32768      
1               shifts 4/3/12  commit 16  -28.8          -33.3        1077       
2               shifts 8/1/20  commit 16  -32.2          1.8          32768      
2               shifts 4/3/12  commit 16  -32.2          -28.0        1255       
==============  =============  =========  =============  ===========  ===========

With a residual delay the first rows of R and p hold only noise, and at
delta = 2^-8 the unseen taps run to full scale. The larger loading limits
the damage, but tx_offset must match the leakage delay. With no delay and
mu = 1/2 the loop ends where it started (-29.2 dB), because the noise of one
block is as large as the image. Shifts 4/3/12 reach -44.3 dB.

Outcome
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Result
   * - adopted solve, any leakage phase
     - weak mode decays (0.969 an iteration at delta = 2^-8, mu = 1/2);
       the plain loaded solve grows it up to 1.175 and saturates the taps
   * - subband, reset shifts 8/1/12
     - every block a pivot discard, no correction
   * - subband, shifts 8/1/20
     - taps bounded, leakage image 13 to 20 dB lower, full-band image 16 to
       18 dB higher
   * - subband, shifts 4/3/12
     - taps under 620, leakage image 17 to 19 dB lower, full-band image 5 to
       6 dB lower
   * - residual delay of 1 or 2 samples
     - taps saturate at 8/1/20; tx_offset must match the leakage delay

The proposed fix is to change the reset values of EST_CONFIG to
delta_shift 4 and mu_shift 3, keeping pivot_shift 12, and to state in the
specification that pivot_shift must exceed 2 delta_shift + log2(T :math:`|h|^2`).

Not checked
-----------

- One seed for each case and 16 iterations. Longer runs and the spread over
  seeds were not run, so a slow drift at 4/3/12 beyond 16 iterations is not
  excluded.
- Only a frequency-flat imbalance, so the ideal taps are zero beyond tap 0.
  A frequency-dependent imbalance was not modelled.
- Leakage gains of 0.5 and about 0.9 of the reference scale. The loading is
  relative to c_tt, not to the leakage, so a much weaker leakage needs its
  own run.
- The image is computed from the taps, not measured on the corrector output,
  so the output rounding is left out.
- METRIC_LEVEL was 0 in every loop, so convergence and its declaration were
  not exercised. The metric floor of a block with ideal taps is set by the
  block noise and was not characterized.
- The phase and delay cases ran at T = 4 only.
- The uplink is concatenated OFDM symbols without a cyclic prefix.
