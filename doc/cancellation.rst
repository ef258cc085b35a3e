Cancellation depth
==================

The estimate rotates each echo product by the phase ramp that the window
offset ``tau`` puts across frequency, and then convolves the rotated products
across frequency with the 32 taps of one kernel phase (Interface, section
Estimate). The rotation moves every product to the time origin of the
upstream window, so the kernel only has to describe the leakage of the parts
of the window that each downstream symbol fills.

Kernel table
------------

For ``tau > 0`` the first ``4096 - tau`` samples of the upstream window come
from the body of symbol ``a`` and the last ``tau`` samples from the prefix and
body of symbol ``b``. The downstream signal is the inverse FFT of ``X`` with a
factor of 1/4096, and the upstream FFT has no factor, so that the window at
``tau = 0`` gives ``H X``. With these conventions the echo of ``a`` at
upstream subcarrier ``k`` is the sum over ``n`` of ``E'_a[n] W_a(k - n)``,
where ``W_a`` is the DFT of the window that ``a`` fills::

    W_a(d) = 1/4096  sum over m = 0 .. 4095 - tau  of  exp(-j 2 pi d m / 4096)

``W_b`` is the same sum over the last ``tau`` samples, and the echo of ``b``
follows with ``E'_b``. ``W_a(0)`` is ``(4096 - tau) / 4096``, and for
``d != 0`` the two windows leak equally with opposite signs. Tap ``t`` of each
half acts on subcarrier ``n = k + t - 8``, so::

    K[p][t]      = W_a(8 - t)      t = 0 .. 15
    K[p][16 + t] = W_b(8 - t)

Each phase ``p`` from 1 to 63 covers the 64 offsets ``64p`` to ``64p + 63``.
Its taps are taken from the window of ``a`` averaged over those offsets,
which is one up to sample ``4032 - 64p`` and then falls in 64 steps of 1/64 to
zero at sample ``4096 - 64p``, with ``b`` as its complement. This is the
least-squares kernel for products that are uncorrelated across subcarriers.
Averaged over the phase, its residual differs from that of the kernel at the
centre offset by less than 0.01 dB. The taps are rounded to nearest at scale
2^10 and saturated to 12 bits. No tap of the table reaches the saturation
limits.

Phase 0 holds the unit tap (``K[0][8] = 1024`` and every other tap zero),
because windows with ``tau <= 0`` and sounding symbols use it. Offsets 1 to 63
also fall in phase 0, so their ``b`` half is zero.

The table is built by ``kernel_table()`` in ``model/kernel.py`` as an integer
array of shape (64, 32, 2) that holds ``[K.i, K.q]`` for each phase and tap.

Depth limit of 16 taps
----------------------

For products that are uncorrelated across subcarriers, the residual power
relative to the echo is the leakage power that falls outside the 16 offsets
``d = -7 .. 8`` of each half. For ``d != 0`` the leakage magnitude is close
to ``|sin(pi d tau / 4096)| / (pi |d|)``. With the squared sine averaged to
1/2, the power outside the taps is 0.0127 for each symbol, so the residual of
``a`` and ``b`` together is 0.0254 of the echo, a depth of 16.0 dB. This holds
for every offset that is more than a few tens of samples away from 0 and 4096.
The tail falls as the inverse of the tap count, so each doubling of the taps
adds 3 dB and a depth of 30 dB would need about 400 taps for each symbol.

Time-domain reference
---------------------

The reference builds a stream of three downstream symbols (one before ``a``,
then ``a`` and ``b``), each with its own prefix, and convolves it with an echo
path. It takes the FFT of the 4096 samples that start ``tau`` samples after
the start of the body of ``a`` and keeps the 3,840 subcarriers as the echo
``Y``. The echo response ``H`` is the response of the echo path at each
subcarrier, rounded to 16 bits. The reference model's ``estimate`` then forms
``est`` bit-exactly from ``H``, ``X_a``, ``X_b``, ``tau``, ``cp_b``, ``n0``
and the kernel table. The depth is the echo power over the residual power,
summed over subcarriers and trials::

    depth = 10 log10( sum |Y|^2 / sum |Y - est / 2^25|^2 )

The inputs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - input
     - value
   * - subcarriers
     - 0 to 3839, at FFT bin ``(n - 1920) mod 4096``
   * - transmit values ``X``
     - 256-QAM, levels 1, 3 .. 15 of either sign times 128 codes, so
       exact on the 12-bit grid, and zero in the unused bins
   * - prefixes
     - drawn for each symbol from 192, 256, 512, 640, 768 and 1,024
   * - echo path
     - a delay of 4 samples, then 12 complex Gaussian taps whose amplitude
       falls by 0.7 from tap to tap, scaled so that the largest part of ``H``
       over the band is 0.5 (16,384)
   * - trials
     - 16 for each row, each with a new echo path, new symbols and new
       prefixes, from seed 20
   * - kernel
     - ``kernel_table()``

The table is printed by ``python3 model/time_domain.py``, run from the top of
the repository. It takes about two seconds.

Results
-------

The signal always has zero frequency at subcarrier 1920, and the
``ZERO_BIN`` column gives the value that the estimate uses. The inner column
leaves out the 8 subcarriers at each end of the band. The floor column is the
depth that the exact 16 + 16 taps of the same ``tau`` would reach with
uncorrelated products, before rounding and without the delay of the echo
path.

.. list-table::
   :header-rows: 1

   * - ``tau``
     - ``ZERO_BIN``
     - phase
     - depth (dB)
     - inner (dB)
     - floor (dB)
   * - 0
     - 1920
     - 0
     - 84.3
     - 84.3
     - no limit
   * - -100
     - 1920
     - 0
     - 80.9
     - 80.9
     - no limit
   * - 40
     - 1920
     - 0
     - 17.6
     - 17.6
     - 17.8
   * - 63
     - 1920
     - 0
     - 15.4
     - 15.4
     - 16.3
   * - 1024
     - 1920
     - 16
     - 15.6
     - 15.6
     - 16.0
   * - 2048
     - 1920
     - 32
     - 15.6
     - 15.6
     - 16.0
   * - 4050
     - 1920
     - 63
     - 17.0
     - 17.0
     - 17.3
   * - 4095
     - 1920
     - 63
     - 23.8
     - 23.7
     - 33.1
   * - 4050
     - 0
     - 63
     - -5.8
     - -5.8
     - 17.3

A window that lies within one downstream symbol (``tau <= 0``) is cancelled
to more than 80 dB. That depth is set by the rounding of the echo products
to 16 bits, and at ``tau = -100`` also by the rounding of the rotation. A
rotation of the wrong sign would leave a residual larger than the echo, so
these rows confirm the sign of the rotation. The rows at ``tau = 1024`` and
2048 come within 0.4 dB of the floor, which confirms the sign of the kernel.

A window that straddles two symbols is cancelled to only 15 to 17 dB across
most of the symbol. This is the limit of 16 taps for each symbol derived
above, and up to ``tau = 4050`` the measured depths stay within 0.9 dB of
the floor. The phase quantization and the 12-bit taps cost little. The largest loss is at
``tau = 63``, where phase 0 gives the unit tap and no ``b`` half (15.4 dB
against 16.3 dB). Near ``tau = 4095`` the floor is deep because ``a`` fills
only a few samples, but the echo of ``a`` still reaches the window for the
delay and length of the echo path after ``a`` ends, which the kernel does not
model. At ``tau = 4095`` that limits the depth to 23.8 dB against a floor of
33.1 dB.

The edge subcarriers are cancelled as well as the rest, because the bins
outside the band carry no transmit power, so the products that the estimate
takes as zero outside 0 to 3839 are also zero in the signal.

Zero frequency
--------------

A wrong ``ZERO_BIN`` turns every rotated product of ``a`` by the same angle
``2 pi dn0 tau / 4096`` and every product of ``b`` by
``2 pi dn0 (tau - cp_b) / 4096``, where ``dn0`` is the error. For
``dn0 = 1920`` and prefixes that are multiples of 32 both angles are
``2 pi 15 tau / 32``, which is 157.5 degrees at ``tau = 4050``. The residual is
then 3.85 times the echo (-5.8 dB). The angle is a whole number of turns
whenever ``dn0 tau`` is a multiple of 4096, as for ``dn0 = 1920`` at
``tau = 1024``, and the error then goes unseen. A test of ``ZERO_BIN`` must
therefore use an offset at which it is not.
