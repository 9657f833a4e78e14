# Solver convergence

Run on 2026-12-21 with `python3 -m model.convergence` at the commit that adds it. The runs drive the bit-exact integer solver and corrector of the model in a closed loop. The correlator sums are not produced from samples here: each integration draws them from their expectation for the current true gains and applied weights, plus Gaussian noise of the size that 2,963 samples give. One polarization of 94 ports is simulated with a Gaussian illumination taper, an element SNR of about 0.3 against the calibration source, one integration of loop delay and 13 % of each integration formed with the previous corrections.

The step case found the expected trade: the loop time constant is about 2^k integrations and the noise floor falls by about 1.5 dB per step of k. k = 3 ships, settling a 1-dB, 10-degree step within 16 integrations (160 ms) to a floor of 0.08 dB and 0.6 degrees rms.

The common-gain case shows the runaway of a loop without rescaling: a 1 % error in the host's h table is never corrected, and the applied gain grows until the solver's 18-bit gains saturate. With the rescaling of the specification, section 10.1, it stays at 1.

Step of +1 dB and +10 degrees on 10 % of the ports at integration 20, 10-ms integrations, one polarization of 94 ports. The residual is the mean error of the stepped ports after correction, relative to the mean of all ports, before the step and 1 to 64 integrations after it.

| k | before | 1 | 2 | 4 | 8 | 16 | 32 | 64 |
|---|---|---|---|---|---|---|---|---|
| 1 | +0.12 dB -1.5 deg | +0.57 dB +5.4 deg | +0.36 dB +1.8 deg | +0.10 dB +0.3 deg | -0.07 dB +0.7 deg | -0.11 dB +0.9 deg | +0.05 dB -0.8 deg | +0.10 dB -0.1 deg |
| 2 | +0.04 dB -1.2 deg | +0.77 dB +6.9 deg | +0.62 dB +4.7 deg | +0.36 dB +2.6 deg | +0.06 dB +1.6 deg | -0.10 dB +1.2 deg | +0.03 dB -0.4 deg | +0.08 dB -0.2 deg |
| 3 | +0.01 dB -0.9 deg | +0.85 dB +7.7 deg | +0.77 dB +6.5 deg | +0.60 dB +5.0 deg | +0.31 dB +3.5 deg | +0.02 dB +1.9 deg | +0.02 dB +0.0 deg | +0.07 dB -0.2 deg |
| 4 | +0.00 dB -0.7 deg | +0.89 dB +8.3 deg | +0.85 dB +7.6 deg | +0.75 dB +6.7 deg | +0.56 dB +5.5 deg | +0.27 dB +3.7 deg | +0.10 dB +1.3 deg | +0.07 dB -0.0 deg |

The rms error over all ports, the noise floor of the estimate, is listed below for the same runs, 64 integrations after the step.

| k | rms amplitude error | rms phase error |
|---|---|---|
| 1 | 0.215 dB | 1.39 deg |
| 2 | 0.127 dB | 0.88 deg |
| 3 | 0.079 dB | 0.58 deg |
| 4 | 0.057 dB | 0.38 deg |

Ramp of up to 1 dB and 10 degrees per 1,000 integrations (10 s), independent per port, 1,000 integrations.

| k | rms error at 100 | at 500 | at 1,000 |
|---|---|---|---|
| 1 | 0.174 dB / 1.50 deg | 0.198 dB / 1.48 deg | 0.181 dB / 1.23 deg |
| 2 | 0.110 dB / 0.96 deg | 0.129 dB / 1.02 deg | 0.126 dB / 0.84 deg |
| 3 | 0.075 dB / 0.66 deg | 0.087 dB / 0.72 deg | 0.091 dB / 0.61 deg |
| 4 | 0.055 dB / 0.46 deg | 0.063 dB / 0.50 deg | 0.064 dB / 0.45 deg |

Common gain with an h table 1 % low, no drift, k = 3, 2,000 integrations (20 s). The last column is the magnitude of the mean applied gain.

| Rescaling | mean gain at 1 | at 200 | at 1,000 | at 2,000 |
|---|---|---|---|---|
| on | 1.0000 | 1.0000 | 1.0000 | 1.0000 |
| off | 1.0000 | 1.2189 | 2.5013 | 2.4710 |

Not covered by these runs: sample-level quantization of the 8-bit beams and elements (the expectation model has no quantization), the RTL solver (not built), and more than one channel (the channels are independent and share the arithmetic).
