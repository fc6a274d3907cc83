.. ===========================================================================
.. b01_bench_integration.rst : the integrated bench
.. ===========================================================================

B01, B02: integrated bench
==========================

Each unit had passed its own bench with ideal inputs. The first top-level
runs gave essentially random soft bits. Probes along the chain found that
acquisition and the aggressor decisions matched the model exactly, and that
the victim stream trailed the aggressor stream by six symbols where the
reconstruction needs three to hold the decision d[n+1]. With that fixed
(B01), eight runs passed and three failed, all on 64-QAM bursts against
equal-power aggressors.

==============  ==============  =============
Run             B01 (107770a)   B02 (dc65b2c)
==============  ==============  =============
modulations     438, fail       10, pass
convergence     16,126, fail    4,134, pass
workload        fail            15,803, pass
long            83, pass        319, pass
clip            141, pass       104, pass
==============  ==============  =============

The figures are sign errors over the run. The victim equalizer was the main
loss: its sign-data FFE adapts about forty times slower than a proportional
update and could not follow the 10 to 45 phase units per symbol of victim
offset that acquisition leaves at equal power. A decision-directed carrier
phase loop per carrier now turns the FFE output back, the FFE step is
rounded, and the reconstruction's preamble step shift went from 2 to 3.

The long run got worse (83 to 319 errors against its bound of 994). The
bench's bounds come from the model, which follows the earlier arithmetic,
so in convergence and workload several bursts have a bound equal to their
bit count, and only their word count and block order are judged there.
