diff -ruN a/model/ptu_ref.py b/model/ptu_ref.py
--- a/model/ptu_ref.py	2026-12-25 19:29:24.871458160 +0000
+++ b/model/ptu_ref.py	2026-12-25 19:39:00.736059906 +0000
@@ -13,6 +13,9 @@
 MESSAGE_NUMBERS = 32
 ALL_CLIENTS = (1 << 24) - 1
 BRESP_OKAY = 0
+FENCE_VALID = 1 << 31
+FENCE_FIELDS = (1 << 28) - 1
+WRITE_ERROR_BIT = 29
 
 
 def bits(value, high, low):
@@ -81,6 +84,44 @@
     error_write: bool = False
     error_command: bool = False
     error_overflow: bool = False
+    err_fence: int = 0
+
+
+class ErrFence:
+    """ERR_FENCE, stepped once for each core edge.
+
+    A read carried out at an edge returns the value from before it. A clear
+    and a capture at the same edge leave VALID set with the new fence.
+    """
+
+    def __init__(self):
+        self.valid = False
+        self.fields = 0
+
+    def read(self):
+        return FENCE_VALID | self.fields if self.valid else 0
+
+    def edge(self, completion=None, write=None):
+        """Step one core edge and return what a read carried out at it gives.
+
+        completion is the word transferred on the completion link at this
+        edge, if any, and write the data of an ERR_FENCE write carried out at
+        it, if any.
+        """
+        shown = self.read()
+        clear = write is not None and bool(write & FENCE_VALID)
+        error = completion is not None and bool(bits(completion, WRITE_ERROR_BIT, WRITE_ERROR_BIT))
+        if error and (clear or not self.valid):
+            self.valid = True
+            self.fields = completion & FENCE_FIELDS
+        elif clear:
+            self.valid = False
+            self.fields = 0
+        return shown
+
+    def reset(self):
+        self.valid = False
+        self.fields = 0
 
 
 @dataclass
@@ -204,4 +245,10 @@
         result.completions.append(Completion(fence_id, epoch.tag, epoch.overflow,
                                              write_error, epoch.command_error,
                                              partial))
+
+    # ERR_FENCE with no clear since the reset
+    err_fence = ErrFence()
+    for completion in result.completions:
+        err_fence.edge(completion=completion.encode())
+    result.err_fence = err_fence.read()
     return result
diff -ruN a/tests/test_ref_model.py b/tests/test_ref_model.py
--- a/tests/test_ref_model.py	2026-12-25 19:29:24.882215981 +0000
+++ b/tests/test_ref_model.py	2026-12-25 19:39:00.736838076 +0000
@@ -6,7 +6,7 @@
 sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
 
 import ptu_ref  # noqa: E402
-from ptu_ref import Completion, Message, fence_beat, pte_beat, range_beat  # noqa: E402
+from ptu_ref import Completion, ErrFence, Message, fence_beat, pte_beat, range_beat  # noqa: E402
 
 
 def ranges_of(result, client=0):
@@ -221,3 +221,114 @@
 
     assert word == 0x1F_FFFF | (0x7F << 21) | (1 << 28) | (1 << 30)
 
+
+
+# ERR_FENCE
+
+VALID = 1 << 31
+
+
+def error_word(fence_id, tag, **status):
+    return Completion(fence_id, tag, status.get("invalidate_all", False), True,
+                      status.get("command_error", False), status.get("partial", False)).encode()
+
+
+def test_err_fence_holds_the_first_failed_fence():
+    beats = [pte_beat(0, 0x100, 1), fence_beat(0, 0x11),
+             pte_beat(1, 0x200, 2), fence_beat(1, 0x1F_FFFF),
+             pte_beat(2, 0x300, 3), fence_beat(2, 0x33)]
+    result = ptu_ref.run(beats, responses=[0, 2, 2])
+
+    assert result.err_fence == VALID | (1 << 21) | 0x1F_FFFF
+
+
+def test_err_fence_reads_zero_without_a_write_error():
+    beats = [pte_beat(0, 0x100, 1), fence_beat(0, 0x11), fence_beat(1, 0x22)]
+    result = ptu_ref.run(beats, responses=[0])
+
+    assert result.err_fence == 0
+
+
+def test_err_fence_ignores_the_other_status_bits():
+    # A command error, an overflow and a partial mask without a write error
+    beats = [range_beat(0, i * 10, 1) for i in range(129)]
+    beats += [pte_beat(5, 0x100, 1), fence_beat(0, 0x44)]
+    result = ptu_ref.run(beats, client_mask=0x7F_FFFF, responses=[0])
+
+    assert result.completions[0] == Completion(0x44, 0, True, False, True, True)
+    assert result.err_fence == 0
+
+    # The same with a write error is captured, with the status bits left out.
+    result = ptu_ref.run(beats, client_mask=0x7F_FFFF, responses=[1])
+
+    assert result.completions[0].encode() >> 28 == 0xF
+    assert result.err_fence == VALID | 0x44
+
+
+def test_err_fence_later_error_does_not_overwrite():
+    register = ErrFence()
+    register.edge(completion=error_word(7, 3))
+    register.edge(completion=error_word(9, 4))
+
+    assert register.read() == VALID | (3 << 21) | 7
+
+
+def test_err_fence_clear_then_new_error():
+    register = ErrFence()
+    register.edge(completion=error_word(7, 3))
+    register.edge(write=VALID)
+
+    assert register.read() == 0
+
+    register.edge(completion=error_word(9, 4))
+
+    assert register.read() == VALID | (4 << 21) | 9
+
+
+def test_err_fence_write_without_bit_31_changes_nothing():
+    register = ErrFence()
+    register.edge(completion=error_word(7, 3))
+    for data in (0, 0x7FFF_FFFF, 0x1234_5678):
+        register.edge(write=data)
+
+    assert register.read() == VALID | (3 << 21) | 7
+
+
+def test_err_fence_capture_wins_over_a_clear_at_the_same_edge():
+    register = ErrFence()
+    register.edge(completion=error_word(7, 3))
+    register.edge(completion=error_word(9, 4), write=0xFFFF_FFFF)
+
+    assert register.read() == VALID | (4 << 21) | 9
+
+    # with VALID clear beforehand as well
+    register.edge(write=VALID)
+    register.edge(completion=error_word(5, 6), write=VALID)
+
+    assert register.read() == VALID | (6 << 21) | 5
+
+
+def test_err_fence_read_at_the_capture_edge_shows_the_value_before():
+    register = ErrFence()
+
+    assert register.edge(completion=error_word(7, 3)) == 0
+    assert register.edge() == VALID | (3 << 21) | 7
+
+
+def test_err_fence_completion_without_write_error_is_not_captured():
+    register = ErrFence()
+    register.edge(completion=Completion(7, 3, True, False, True, True).encode())
+
+    assert register.read() == 0
+
+
+def test_err_fence_reset_clears_valid_and_capture_starts_afresh():
+    register = ErrFence()
+    register.edge(completion=error_word(7, 3))
+    register.reset()
+
+    assert register.read() == 0
+
+    register.edge(completion=error_word(9, 4))
+
+    assert register.read() == VALID | (4 << 21) | 9
