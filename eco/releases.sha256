c4257897ccfa82a29e2dc3b8c0794691e500b895c30a193d4920a26b6b6b5f9b  build/g1200/flow/final.def
394261d4a695f3a1d7e2b1d3a3ddae8df6eed364d465c18b0db4a90b425528af  build/g1200/synth/cme_engine.v
c1a04142cb6960eab270c677a114d481c71245936d80145b6fe0e64472a162f6  build/layout/final.def
1b6921dd9e9a0412d7170a513caee63a5c57c75e711f06f8a475f1a49391646e  build/synth/cme_engine.v
