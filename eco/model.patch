--- a/model/rce_model.py
+++ b/model/rce_model.py
@@ -86,6 +86,23 @@
 OPRES_EPOCH_BIT = 23
 OPRES_ENTRY_LSB = 48
 
+# register map
+ID_VALUE = 0x52434502
+REG_ID = 0x00000
+REG_CONTROL = 0x00004
+REG_STATUS = 0x00008
+REG_COUNTERS = 0x00020
+REG_SLVERR = 0x00050
+REG_CONTEXTS = 0x00100
+PEER_WINDOW_BIT = 16
+
+# AXI responses and AxPROT bits
+OKAY = 0
+SLVERR = 2
+PROT_PRIVILEGED = 1
+PROT_NON_SECURE = 2
+PROT_INSTRUCTION = 4
+
 # counters in register order
 COUNTER_NAMES = [STATUS_NAMES[code] for code in range(MATCHED, HEADER_ERROR + 1)] + [
     "HEADERS_OFFLINE",
@@ -458,6 +475,44 @@
         self.op_results.append((edge + LATENCY, word))
         return entry
 
+    # AXI read: (response, data, whether a peer op started); a served peer read is a READ op in slot
+    def axi_read(self, address, prot, online=True, slot=None):
+        address &= 0x1FFFC
+        if address >> PEER_WINDOW_BIT:
+            refused = prot & (PROT_INSTRUCTION | PROT_NON_SECURE) or not prot & PROT_PRIVILEGED or not online
+            if refused:
+                return self.refuse()
+            if slot is None:
+                raise ValueError(f"peer read of {address:#07x} needs a slot")
+            entry = self.peer_op(slot, (address >> 3) & 0x1FFF, OP_READ)
+            return OKAY, (entry >> 32 if address & 4 else entry) & 0xFFFFFFFF, True
+        data = None if prot & PROT_INSTRUCTION else self.register(address, online)
+        if data is None:
+            return self.refuse()
+        return OKAY, data, False
+
+    # None where the register half answers SLVERR; CONTROL is not modelled and reads its reset value
+    def register(self, address, online):
+        if address == REG_ID:
+            return ID_VALUE
+        if address == REG_CONTROL:
+            return 0
+        if address == REG_STATUS:
+            return int(online)
+        if address == REG_SLVERR:
+            return self.counter("SLVERR")
+        if REG_COUNTERS <= address < REG_SLVERR:
+            return self.counter(COUNTER_NAMES[(address - REG_COUNTERS) // 4]) if online else None
+        if REG_CONTEXTS <= address < REG_CONTEXTS + 4 * CONTEXTS:
+            ctx = (address - REG_CONTEXTS) // 4
+            return (self.context_slice[ctx] << 4) | self.context_enable[ctx]
+        return None
+
+    # one SLVERR and one count, however many causes apply
+    def refuse(self):
+        self.counters["SLVERR"] += 1
+        return SLVERR, 0, False
+
     # command port
     # a command takes effect after the header slot of its own edge, so it waits
     # until a later slot or command is given
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -168,9 +168,127 @@
     assert engine.context_slice[1] == 0 and engine.epoch == 1
 
 
+# AXI reads
+
+PEER_LOW = 0x10000 + 8 * 5
+PEER_HIGH = PEER_LOW + 4
+
+
+def stream_results(read_prot=None):
+    engine = engine_with()
+    for handle in range(8):
+        engine.command(handle, make_return(1, handle))
+    results = []
+    for edge in range(10, 18):
+        results.append(engine.header(edge, make_header(5, 0x100 + edge - 10, 0x7, 1)))
+        if edge == 13 and read_prot is not None:
+            assert engine.axi_read(PEER_LOW, read_prot)[0] == model.SLVERR
+    return engine, results
+
+
+@pytest.mark.parametrize("address", [PEER_LOW, PEER_HIGH], ids=["low", "high"])
+def test_unprivileged_peer_read_refused(address):
+    engine = engine_with()
+    before = engine.peers[5].pack()
+    assert engine.axi_read(address, 0b000, slot=3) == (model.SLVERR, 0, False)
+    assert engine.counter("SLVERR") == 1
+    assert engine.op_results == []
+    assert engine.peers[5].pack() == before
+
+
+def test_unprivileged_peer_read_leaves_stream():
+    engine, results = stream_results(0b000)
+    reference, expected = stream_results()
+    assert results == expected
+    assert engine.peers[5] == reference.peers[5]
+    assert engine.counter("SLVERR") == 1 and reference.counter("SLVERR") == 0
+
+
+def test_privileged_peer_read():
+    engine = engine_with(base=0xABCDE)
+    engine.command(0, make_return(1, 0x10))
+    engine.header(1, make_header(5, 0xABCDF, 0x7, 1))
+    entry = engine.peers[5].pack()
+    assert entry >> 32 == (1 << 31) | 0xABCDE
+    assert engine.axi_read(PEER_LOW, 0b001, slot=2) == (model.OKAY, entry & 0xFFFFFFFF, True)
+    assert engine.axi_read(PEER_HIGH, 0b001, slot=3) == (model.OKAY, entry >> 32, True)
+    assert len(engine.op_results) == 2
+    assert engine.counter("SLVERR") == 0
+
+
+def test_unprivileged_register_reads():
+    engine = engine_with()
+    engine.command(0, make_return(1, 0x10))
+    engine.header(1, make_header(5, 0x100, 0x7, 1))
+    assert engine.axi_read(model.REG_ID, 0b000) == (model.OKAY, 0x52434502, False)
+    assert engine.axi_read(model.REG_CONTROL, 0b000) == (model.OKAY, 0, False)
+    assert engine.axi_read(model.REG_STATUS, 0b000) == (model.OKAY, 1, False)
+    assert engine.axi_read(model.REG_COUNTERS + 4, 0b000) == (model.OKAY, 1, False)
+    assert engine.axi_read(model.REG_CONTEXTS + 4, 0b000) == (model.OKAY, 0x01, False)
+    assert engine.axi_read(model.REG_SLVERR, 0b000) == (model.OKAY, 0, False)
+
+
+@pytest.mark.parametrize("prot", range(8), ids=[f"{prot:03b}" for prot in range(8)])
+def test_prot_values_on_peer_read(prot):
+    engine = engine_with()
+    response, data, started = engine.axi_read(PEER_LOW, prot, slot=3)
+    refused = prot != 0b001
+    assert response == (model.SLVERR if refused else model.OKAY)
+    assert started != refused
+    assert engine.counter("SLVERR") == int(refused)
+
+
+def test_one_count_for_several_causes():
+    engine = engine_with()
+    for prot in (0b000, 0b010, 0b110, 0b111):
+        assert engine.axi_read(PEER_LOW, prot, online=False) == (model.SLVERR, 0, False)
+    assert engine.counter("SLVERR") == 4
+
+
+def test_prot_between_reads():
+    engine = engine_with()
+    first = engine.axi_read(PEER_HIGH, 0b001, slot=3)
+    assert engine.axi_read(PEER_HIGH, 0b000, slot=4) == (model.SLVERR, 0, False)
+    assert engine.axi_read(PEER_HIGH, 0b001, slot=5) == first
+    assert first[0] == model.OKAY and len(engine.op_results) == 2
+    assert engine.counter("SLVERR") == 1
+
+
+def test_write_then_unprivileged_read():
+    engine = engine_with()
+    engine.peer_op(3, 5, model.OP_OPEN, 0xA000)
+    assert engine.axi_read(PEER_LOW, 0b000, slot=4) == (model.SLVERR, 0, False)
+    assert engine.peers[5] == PeerEntry(0, 0xA000, 0, 1)
+
+
+def test_unprivileged_peer_read_around_resets():
+    engine = engine_with()
+    engine.axi_read(PEER_LOW, 0b000)
+    engine.axi_reset()
+    assert engine.axi_read(PEER_LOW, 0b000) == (model.SLVERR, 0, False)
+    assert engine.counter("SLVERR") == 1
+    engine.core_reset()
+    assert engine.axi_read(PEER_LOW, 0b000, online=False) == (model.SLVERR, 0, False)
+    assert engine.axi_read(model.REG_COUNTERS, 0b001, online=False)[0] == model.SLVERR
+    assert engine.axi_read(model.REG_SLVERR, 0b000, online=False) == (model.OKAY, 3, False)
+    engine.axi_reset(joint=True)
+    assert engine.axi_read(PEER_LOW, 0b000) == (model.SLVERR, 0, False)
+    assert engine.counter("SLVERR") == 1
+    assert engine.axi_read(PEER_HIGH, 0b001, slot=1) == (model.OKAY, 0, True)
+
+
+def test_served_peer_read_needs_a_slot():
+    with pytest.raises(ValueError):
+        engine_with().axi_read(PEER_LOW, 0b001)
+
+
 # directed cases
 
-CASES = sorted((gen_expect.ROOT / "tests" / "cases").glob("*.case"))
+# a patched copy of the model in the build folder reads the cases of the repository it is run from
+CASE_DIR = next(folder / "tests" / "cases"
+                for folder in [gen_expect.ROOT, pathlib.Path.cwd(), *pathlib.Path.cwd().parents]
+                if (folder / "tests" / "cases").is_dir())
+CASES = sorted(CASE_DIR.glob("*.case"))
 
 
 @pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
