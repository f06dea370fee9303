# written by flow/base_digest.py, which make base-digest runs, from the build of run r26
# sha256 of each file; GDS date words and SPEF date lines left out
d63c6432e1be4580e16398b3cea2fafdc850fb4a2deb539794f5b0ef79178cb0  synth/brora_dpd.v
190859ada1af8534b2c6e9e722b2ad04282562669384c5b1b8b5a153e76d5dd6  floorplan/brora_dpd.odb
b5fe190edd9a26ef056435779f60d82622d802ce8cd3d334ad2364d5a10ad842  pdn/brora_dpd.odb
a368f0bf920bad9ed5f234959b117144140c258b76dae353e7b4963a77c8d3c9  place/brora_dpd.odb
e60ccfa2fec7daae10f661da3634d87ff49c4970d072395bb18daa6c16cf1ca1  scan/brora_dpd.odb
2f76de1fba9d1cf9301b763db0d91037cb10a5d0aa8a139c6538742cc629fe53  cts/brora_dpd.odb
eb1c5246c65010b6df24c900ff696e5e5845d217060343e162eb92af3a85fee8  groute/brora_dpd.odb
195c7f6b90cb526717dd3de87a6adc1e60629b9982bfc7bcfde343c52d7811aa  droute/brora_dpd.odb
e2ed81c920c18454fff80c388f52215ddc8e106903649074d77bb9fa380650c9  droute/brora_dpd.spef
acecba6670baaa81778f5466ad677e90acd48c415dfd7f9677420fbab9f36ad7  eco/brora_dpd.odb
acecba6670baaa81778f5466ad677e90acd48c415dfd7f9677420fbab9f36ad7  final/brora_dpd.odb
f37707fa12d844f85444461ee08e523819217862b886bf784e6a44507a8a0628  final/brora_dpd.def
4950235568e376e60279507b90d557d54945dd38f962741b76be2ceba6c3cba8  final/brora_dpd.v
9cf5525e602f3b239c572a1c1d033d62cf2d864a18d19250fa6a71ca743285bb  final/brora_dpd.pwr.v
27e2bf1d677b4edaa840dcfaaf58a1d18a65aefa45ab242dd38c5ebe8c478add  final/brora_dpd.spef
ac04228b22430eba1a7097cef1cac242d9aec388e0595ddd46d7c6d044b48783  final/brora_dpd.gds
