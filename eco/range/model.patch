diff -u a/model/bgu_model.py b/model/bgu_model.py
--- a/model/bgu_model.py
+++ b/model/bgu_model.py
@@ -11,7 +11,22 @@
 
 # REGISTER FIELDS
 
-REGISTERS = ("GRID", "CELL", "FCELL", "X_RECIP", "Y_RECIP", "LAMBDA")
+# A case lists the registers in this order. RANGE is optional and stays at
+# its reset value when a case leaves it out.
+REGISTERS = ("GRID", "CELL", "FCELL", "X_RECIP", "Y_RECIP", "LAMBDA", "RANGE")
+REQUIRED_REGISTERS = 6
+
+ADDRESSES = {
+    "ID": 0x000,
+    "GRID": 0x020,
+    "CELL": 0x024,
+    "FCELL": 0x028,
+    "X_RECIP": 0x02C,
+    "Y_RECIP": 0x030,
+    "LAMBDA": 0x034,
+    "RANGE": 0x038,
+}
+ID_VALUE = 0x42475502
 
 FIELDS = {  # name: (register, low bit, width)
     "GX": ("GRID", 0, 5),
@@ -23,6 +38,13 @@
     "X_RECIP": ("X_RECIP", 0, 18),
     "Y_RECIP": ("Y_RECIP", 0, 24),
     "LAMBDA": ("LAMBDA", 0, 24),
+    "LOW": ("RANGE", 0, 10),
+    "HIGH": ("RANGE", 16, 10),
+}
+
+RESET = {
+    "GX": 16, "GY": 9, "CW": 60, "CH": 60, "FW": 240, "FH": 240,
+    "X_RECIP": 34953, "Y_RECIP": 34953, "LAMBDA": 4096, "LOW": 0, "HIGH": 1023,
 }
 
 RANGES = {
@@ -40,25 +62,92 @@
 
 
 def register_values(config):
-    values = dict.fromkeys(REGISTERS, 0)
+    """Register words of a configuration, with RANGE only where it has LOW and HIGH."""
+    names = REGISTERS if "LOW" in config else REGISTERS[:REQUIRED_REGISTERS]
+    values = dict.fromkeys(names, 0)
     for name, (register, low, width) in FIELDS.items():
-        values[register] |= config[name] << low
-    return [values[register] for register in REGISTERS]
+        if register in values:
+            values[register] |= config[name] << low
+    return [values[register] for register in names]
+
+
+class RegisterFile:
+    """Configuration registers in hclk and the copy that the core captures at START."""
+
+    def __init__(self):
+        self.busy = False
+        self.fabric_reset()
+        self.core_reset()
+
+    def fabric_reset(self):
+        # A frame already running goes on, so busy is left as it is.
+        self.fields = dict(RESET)
+
+    def core_reset(self):
+        self.busy = False
+        self.captured = dict(RESET)
+
+    def register_of(self, address):
+        return next((name for name, value in ADDRESSES.items() if value == address), None)
+
+    def decode(self, register, data):
+        # Bits above a field are dropped.
+        return {name: (data >> low) & ((1 << width) - 1)
+                for name, (owner, low, width) in FIELDS.items() if owner == register}
+
+    def read(self, address):
+        register = self.register_of(address)
+        if register == "ID":
+            return ID_VALUE
+        value = 0
+        for name, (owner, low, width) in FIELDS.items():
+            if owner == register:
+                value |= self.fields[name] << low
+        return value
+
+    def refusal(self, address, data):
+        """Why a write gets the ERROR response, or None when it completes with OKAY."""
+        register = self.register_of(address)
+        if register is None or register == "ID":
+            return None
+        if self.busy:
+            return f"{register} is written while busy"
+        new = self.decode(register, data)
+        for name, value in new.items():
+            if name in RANGES and not RANGES[name][0] <= value <= RANGES[name][1]:
+                return f"{name} = {value} is outside {RANGES[name][0]} to {RANGES[name][1]}"
+        if register == "RANGE" and new["LOW"] > new["HIGH"]:
+            return f"LOW = {new['LOW']} is above HIGH = {new['HIGH']}"
+        return None
+
+    def write(self, address, data):
+        """Write a word and return True for OKAY, False for ERROR, which changes nothing."""
+        if self.refusal(address, data) is not None:
+            return False
+        self.fields.update(self.decode(self.register_of(address), data))
+        return True
+
+    def start(self):
+        """Capture the configuration for a frame, as the core does at START."""
+        self.captured = dict(self.fields)
+        self.busy = True
+        return dict(self.captured)
 
+    def frame_end(self):
+        self.busy = False
 
-def decode_registers(words):
-    if len(words) != len(REGISTERS):
-        raise ValueError(f"expected {len(REGISTERS)} register values, got {len(words)}")
-    by_name = dict(zip(REGISTERS, words))
 
-    # Bits above a field are dropped as the register drops them
-    config = {}
-    for name, (register, low, width) in FIELDS.items():
-        config[name] = (by_name[register] >> low) & ((1 << width) - 1)
-    for name, (low, high) in RANGES.items():
-        if not low <= config[name] <= high:
-            raise ValueError(f"{name} = {config[name]} is outside {low} to {high}")
-    return config
+def decode_registers(words):
+    """Frame configuration after writing the words of a case from reset and starting."""
+    if not REQUIRED_REGISTERS <= len(words) <= len(REGISTERS):
+        raise ValueError(f"expected {REQUIRED_REGISTERS} or {len(REGISTERS)} register values, got {len(words)}")
+    registers = RegisterFile()
+    for name, word in zip(REGISTERS, words):
+        reason = registers.refusal(ADDRESSES[name], word)
+        if reason is not None:
+            raise ValueError(reason)
+        registers.write(ADDRESSES[name], word)
+    return registers.start()
 
 
 # ROUNDING
@@ -272,7 +361,12 @@
               for k in range(4)] for c in range(3)] for n in range(bins)]
 
 
-def slice_pixel(rgb, left, right, ax, bins=GUIDE_BINS):
+def output_range(value, low, high):
+    """Raise to LOW, then limit to HIGH, so LOW above HIGH gives HIGH."""
+    return min(max(value, low), high)
+
+
+def slice_pixel(rgb, left, right, ax, bins=GUIDE_BINS, low=RESET["LOW"], high=RESET["HIGH"]):
     b, w = guide(luma(*rgb), bins)
     out = []
     for c in range(3):
@@ -282,7 +376,7 @@
             right_value = rnd((64 - w) * right[b][c][k] + w * right[b + 1][c][k], 6)
             H.append(rnd((256 - ax) * left_value + ax * right_value, 8))
         acc = H[0] * rgb[0] + H[1] * rgb[1] + H[2] * rgb[2] + H[3] * 256
-        out.append(min(max(rnd(acc, 10), 0), 1023))
+        out.append(output_range(min(max(rnd(acc, 10), 0), 1023), low, high))
     return tuple(out)
 
 
@@ -305,7 +399,8 @@
         for column in columns:
             if column not in sets:
                 sets[column] = column_set(store, config, jy, ay, column, bins)
-        sliced.append(slice_pixel(rgb, sets[columns[0]], sets[columns[1]], ax, bins))
+        sliced.append(slice_pixel(rgb, sets[columns[0]], sets[columns[1]], ax, bins,
+                                  config.get("LOW", RESET["LOW"]), config.get("HIGH", RESET["HIGH"])))
     return sliced
 
 
diff -u a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -477,6 +477,29 @@
     return words, pairs, guide_pixels(rng, config)
 
 
+# OUTPUT RANGE CASES
+# A range case is a random case's frame with RANGE written, so its sliced
+# pixels are the random case's, raised to LOW and limited to HIGH.
+
+MID_RANGE = (64, 940)
+
+# LOW sets every bit that 64 leaves clear and HIGH every bit that 940 leaves
+# clear. Bits 7 to 9 of HIGH are set in both ranges, so the dark range clears them.
+TOP_RANGE = (959, 979)
+DARK_RANGE = (30, 110)
+
+
+def range_word(low, high):
+    return model.register_values({**model.RESET, "LOW": low, "HIGH": high})[-1]
+
+
+def with_range(case, bounds):
+    def range_case():
+        words, pairs, pixels = case()
+        return words + [range_word(*bounds)], pairs, pixels
+    return range_case
+
+
 CASES = {
     "flat": flat_case,
     "workload": workload_case,
@@ -488,6 +511,11 @@
     "heavy": heavy_case,
     "oversize": oversize_case,
     "one_row": one_row_case,
+    "range_a": with_range(random_a_case, MID_RANGE),
+    "range_a_top": with_range(random_a_case, TOP_RANGE),
+    "range_b": with_range(random_b_case, MID_RANGE),
+    "range_b_top": with_range(random_b_case, TOP_RANGE),
+    "range_dark": with_range(random_a_case, DARK_RANGE),
 }
 
 
diff -u a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -307,6 +307,134 @@
     assert by_level[(1023, 1023, 1023)] == {(1023, 1023, 1023)}
 
 
+# OUTPUT RANGE
+
+def test_output_range_raises_then_limits():
+    assert [model.output_range(value, 64, 940) for value in (0, 63, 64, 65, 939, 940, 941, 1023)] == \
+        [64, 64, 64, 65, 939, 940, 940, 940]
+    assert model.output_range(500, 300, 300) == 300
+
+    # A low bound above the high bound gives the high bound.
+    assert [model.output_range(value, 700, 200) for value in (0, 200, 450, 700, 1023)] == [200] * 5
+
+
+def identity_table():
+    return [[list(channel) for channel in model.PRIOR]] * model.GUIDE_BINS
+
+
+def test_slice_pixel_applies_the_range_after_the_clamp():
+    table = identity_table()
+    assert model.slice_pixel((0, 500, 1023), table, table, 0) == (0, 500, 1023)
+    assert model.slice_pixel((0, 500, 1023), table, table, 0, low=64, high=940) == (64, 500, 940)
+    assert model.slice_pixel((0, 500, 1023), table, table, 0, low=600, high=600) == (600, 600, 600)
+    assert model.slice_pixel((0, 500, 1023), table, table, 0, low=700, high=200) == (200, 200, 200)
+
+    # The largest offset rounds to 1024, which clamps to 1023 before the range.
+    bright = [[[0, 0, 0, 4095] for _ in range(3)]] * model.GUIDE_BINS
+    assert model.slice_pixel((10, 10, 10), bright, bright, 0, low=1000, high=1010) == (1010, 1010, 1010)
+    dark = [[[0, 0, 0, -400] for _ in range(3)]] * model.GUIDE_BINS
+    assert model.slice_pixel((10, 10, 10), dark, dark, 0, low=5, high=1010) == (5, 5, 5)
+
+
+def test_range_register():
+    registers = model.RegisterFile()
+    address = model.ADDRESSES["RANGE"]
+    assert address == 0x038
+    assert registers.read(model.ADDRESSES["ID"]) == 0x42475502
+    assert registers.read(address) == 0x03FF_0000
+
+    # bits outside the fields are dropped, and the bounds compare as fields
+    assert registers.refusal(address, 0x03FF_0000) is None
+    assert registers.write(address, 0xFC05_FC05)
+    assert registers.read(address) == 0x0005_0005
+    assert not registers.write(address, 0x0004_FC05)
+    assert not registers.write(address, 0x0000_03FF)
+    assert registers.read(address) == 0x0005_0005
+    assert registers.write(address, 0x03AC_0040)
+    assert registers.read(address) == 0x03AC_0040
+
+
+def test_range_capture_and_resets():
+    registers = model.RegisterFile()
+    address = model.ADDRESSES["RANGE"]
+    assert registers.write(address, 0x006E_001E)
+    config = registers.start()
+    assert (config["LOW"], config["HIGH"]) == (30, 110)
+
+    # refused while busy, even with ordered bounds
+    assert not registers.write(address, 0x0100_0100)
+    assert registers.read(address) == 0x006E_001E
+
+    # A core reset clears the captured copy alone, and the next START captures the register again.
+    registers.core_reset()
+    assert (registers.captured["LOW"], registers.captured["HIGH"]) == (0, 1023)
+    assert registers.read(address) == 0x006E_001E
+    config = registers.start()
+    assert (config["LOW"], config["HIGH"]) == (30, 110)
+
+    # A fabric reset clears the register and leaves the running frame's copy.
+    registers.fabric_reset()
+    assert registers.read(address) == 0x03FF_0000
+    assert (registers.captured["LOW"], registers.captured["HIGH"]) == (30, 110)
+    assert not registers.write(address, 0x0100_0100)
+    registers.frame_end()
+    assert registers.start()["HIGH"] == 1023
+
+
+def test_cases_without_range_keep_the_reset_range():
+    for name in ("flat", "random_a", "workload", "one_row"):
+        words, _, _ = cases.CASES[name]()
+        assert len(words) == model.REQUIRED_REGISTERS
+        config = model.decode_registers(words)
+        assert (config["LOW"], config["HIGH"]) == (0, 1023)
+
+
+def test_case_with_unordered_range_is_refused():
+    words, _, _ = cases.random_a_case()
+    with pytest.raises(ValueError, match="LOW = 941 is above HIGH = 940"):
+        model.decode_registers(words + [cases.range_word(941, 940)])
+    assert model.decode_registers(words + [cases.range_word(940, 940)])["LOW"] == 940
+
+
+RANGE_CASES = {
+    "range_a": ("random_a", cases.MID_RANGE),
+    "range_a_top": ("random_a", cases.TOP_RANGE),
+    "range_b": ("random_b", cases.MID_RANGE),
+    "range_b_top": ("random_b", cases.TOP_RANGE),
+    "range_dark": ("random_a", cases.DARK_RANGE),
+}
+
+
+@pytest.mark.parametrize("name", sorted(RANGE_CASES))
+def test_range_case_is_its_random_case_within_the_range(name):
+    base, (low, high) = RANGE_CASES[name]
+    registers = model.read_hex(CASES_FOLDER / name / "regs.hex")
+    assert registers[:-1] == model.read_hex(CASES_FOLDER / base / "regs.hex")
+    config = model.decode_registers(registers)
+    assert (config["LOW"], config["HIGH"]) == (low, high)
+    for file_name in ("pairs.hex", "pixels.hex", "coefs.hex"):
+        assert filecmp.cmp(CASES_FOLDER / name / file_name, CASES_FOLDER / base / file_name, shallow=False)
+
+    unlimited = [model.unpack_pixel(word) for word in model.read_hex(CASES_FOLDER / base / "sliced.hex")]
+    limited = [model.unpack_pixel(word) for word in model.read_hex(CASES_FOLDER / name / "sliced.hex")]
+    assert limited == [tuple(model.output_range(value, low, high) for value in rgb) for rgb in unlimited]
+
+    # every channel is raised, limited and passed somewhere
+    for c in range(3):
+        values = [rgb[c] for rgb in unlimited]
+        assert any(value < low for value in values)
+        assert any(value > high for value in values)
+        assert any(low <= value <= high for value in values)
+
+
+def test_range_cases_set_and_clear_every_bound_bit():
+    for bound in (0, 1):
+        values = [bounds[bound] for bounds in (cases.MID_RANGE, cases.TOP_RANGE, cases.DARK_RANGE)]
+        for bit in range(10):
+            assert any(value >> bit & 1 for value in values), (bound, bit)
+            assert any(not value >> bit & 1 for value in values), (bound, bit)
+
+
 # CASE FILES
 
 def test_cases_regenerate_byte_for_byte(tmp_path):
