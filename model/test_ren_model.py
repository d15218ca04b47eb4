"""Reference model tests"""

import random
import sys
import time
import unittest

from ren_model import (
    CKPT_LIMIT, COMMIT_LANES, CONTROL, DecodeSlot, FLUSHES, InvariantError, ISSUE_LANES, MISPREDICTS, NO_REG,
    NRE, PARITY_ERRORS, ProtocolError, RELEASES, RENAMED, RenameModel, STATUS, Stall, cut, decode_decode_group,
    decode_dispatch_group, decode_tags, encode_decode_group, encode_dispatch_group, encode_tags, initial_register,
    register)


def op(dst=None, *srcs, branch=False, may_except=False):
    return DecodeSlot(valid=True, branch=branch, may_except=may_except, dst=dst,
                      srcs=tuple(srcs) + (None,) * (3 - len(srcs)))


def log(message):
    print(f"  {message}", file=sys.stderr)


class ScenarioCase(unittest.TestCase):

    def setUp(self):
        self.model = RenameModel()

    def rename(self, *slots, **options):
        group = self.model.rename_group(list(slots), **options)
        self.model.check_invariants()
        return group

    def step(self, action, *args):
        result = action(*args)
        self.model.check_invariants()
        return result

    def redefine_with_consumer(self, arch=1):
        """Produce arch into p, read it once and redefine it, returning p and the redefiner's slot."""
        first = self.rename(op(arch, 2))
        produced = first.slots[0].new
        second = self.rename(op(3, arch), op(arch, 4))
        return produced, first, second


class EncodingTest(ScenarioCase):

    def test_decode_group_round_trip_and_parity(self):
        slots = [op(1, 2, 3, 4), op(None, 5, branch=True), DecodeSlot(valid=False),
                 op(7, may_except=True), op(31, 0, 31), op(2)]
        word = encode_decode_group(slots)
        self.assertLess(word, 1 << 184)
        decoded, parity_ok = decode_decode_group(word)
        self.assertTrue(parity_ok)
        for given, read in zip(slots, decoded):
            if given.valid:
                self.assertEqual(given, read)
            else:
                self.assertFalse(read.valid)
        for flipped_bit in (0, 21, 161, 183):
            _, parity_ok = decode_decode_group(word ^ (1 << flipped_bit))
            self.assertFalse(parity_ok, f"bit {flipped_bit}")

    def test_parity_error_counted_once_and_group_renamed(self):
        word = encode_decode_group([op(1, 2), op(3, 1)], flip_parity=0b101)
        parts = self.model.accept_decode(word)
        self.assertEqual(self.model.read_register(PARITY_ERRORS), 1)
        self.rename(*parts[0])
        self.assertEqual(self.model.read_register(RENAMED), 2)

    def test_dispatch_and_tag_layouts(self):
        group = self.rename(op(1, 2), DecodeSlot(valid=False), op(None, 1, 3, branch=True))
        word = encode_dispatch_group(group.slots)
        self.assertLess(word, 1 << 282)
        self.assertEqual(decode_dispatch_group(word), group.slots)
        self.assertEqual(word >> 47 & ((1 << 47) - 1), 0)
        self.assertEqual(group.slots[2].new, NO_REG)
        self.assertEqual(group.slots[2].srcs[2], NO_REG)
        tags = [register(7, 39), None, register(0, 0)]
        word = encode_tags(tags, ISSUE_LANES)
        self.assertEqual(decode_tags(word, ISSUE_LANES)[:3], tags)
        self.assertEqual(word & 0x3FF, 1 | register(7, 39) << 1)
        with self.assertRaises(ProtocolError):
            encode_tags([0] * 9, COMMIT_LANES)


class RegisterPortTest(ScenarioCase):

    def test_reset_values_and_limits(self):
        self.assertEqual(self.model.read_register(CONTROL), 1)
        self.assertEqual(self.model.read_register(CKPT_LIMIT), 64)
        for value in (0, 65, 127, 128, 0x81, 0x105, 0x80000001):
            self.model.write_register(CKPT_LIMIT, value)
            self.assertEqual(self.model.read_register(CKPT_LIMIT), 64, f"write {value:#x}")
        self.model.write_register(CKPT_LIMIT, 1)
        self.assertEqual(self.model.read_register(CKPT_LIMIT), 1)
        for address in range(8, 16):
            self.model.write_register(address, 0xFFFFFFFF)
            self.assertEqual(self.model.read_register(address), 0)

    def test_counters_clear_on_write(self):
        self.rename(op(1, 2))
        self.assertEqual(self.model.read_register(RENAMED), 1)
        self.model.write_register(RENAMED, 0x1234)
        self.assertEqual(self.model.read_register(RENAMED), 0)

    def test_write_returns_old_value(self):
        log("register port: a write returns the value before it")
        self.rename(op(1, 2), op(3, 4))
        self.assertEqual(self.model.write_register(RENAMED, 0), 2)
        self.assertEqual(self.model.write_register(RENAMED, 0), 0)
        self.assertEqual(self.model.write_register(CKPT_LIMIT, 8), 64)
        self.assertEqual(self.model.write_register(CKPT_LIMIT, 0x81), 8)
        self.assertEqual(self.model.write_register(CONTROL, 0), 1)
        self.assertEqual(self.model.write_register(12, 5), 0)

    def test_core_reset_restores_port_registers(self):
        self.model.write_register(CONTROL, 0)
        self.model.reset_reg()
        self.assertEqual(self.model.read_register(CONTROL), 0)
        self.model.reset_core()
        self.assertEqual(self.model.read_register(CONTROL), 1)


class RuleTest(ScenarioCase):

    def test_reset_maps_every_architectural_register(self):
        for arch in range(32):
            reg = initial_register(arch)
            self.assertEqual(self.model.spec_map[arch], reg)
            self.assertEqual(self.model.state[reg].count, NRE)
        self.assertEqual(len(self.model.free_registers()), 8 * self.model.regs_per_slice - 32)

    def test_count_saturates_to_never_release(self):
        produced = self.rename(op(1, 2)).slots[0].new
        self.rename(*[op(None, 1, 1, 1)] * 2)
        self.assertEqual(self.model.state[produced].count, 6)
        self.rename(op(None, 1))
        self.assertEqual(self.model.state[produced].count, NRE)

    def test_release_disabled_by_control(self):
        log("release enable follows the latest renamed group")
        produced, _, second = self.redefine_with_consumer()
        self.model.write_register(CONTROL, 0)
        self.rename(op(None, 5))
        self.step(self.model.issue, produced)
        self.assertFalse(self.model.try_release(produced))
        self.model.write_register(CONTROL, 1)
        self.assertFalse(self.model.try_release(produced))
        self.rename(op(None, 6))
        self.assertTrue(self.model.try_release(produced))
        self.assertEqual(self.model.read_register(RELEASES), 1)

    def test_release_enable_waits_for_a_group_and_resets_to_one(self):
        produced, _, second = self.redefine_with_consumer()
        self.model.write_register(CONTROL, 0)
        self.step(self.model.issue, produced)
        self.assertTrue(self.model.try_release(produced))
        self.model.rename_group([op(None, 5)])
        self.assertEqual(self.model.release_enable, 0)
        self.model.reset_core()
        self.assertEqual(self.model.read_register(CONTROL), 1)
        self.assertEqual(self.model.release_enable, 1)

    def test_decrement_below_zero_is_a_protocol_error(self):
        produced = self.rename(op(1, 2)).slots[0].new
        with self.assertRaises(ProtocolError):
            self.model.issue(produced)

    def test_checkpoints_retire_in_order(self):
        first = self.rename(op(None, 1, branch=True)).checkpoint
        second = self.rename(op(None, 2, branch=True)).checkpoint
        self.assertEqual((first, second), (0, 1))
        self.model.resolve(second)
        self.assertEqual(self.model.read_register(STATUS), 2)
        self.model.resolve(first)
        self.assertEqual(self.model.read_register(STATUS), 0)
        self.model.check_invariants()


class ReviewScenarioTest(ScenarioCase):

    def test_r1_may_except_redefiner_then_flush(self):
        log("R1: may-except redefiner keeps its previous mapping")
        group = self.rename(op(1, 2), op(1, 3, may_except=True))
        produced = group.slots[0].new
        self.assertEqual(self.model.state[produced].count, NRE)
        self.step(self.model.commit, [group.slots[0].prev])
        self.assertFalse(self.model.try_release(produced))
        self.rename(op(5, 6), op(7, 6))
        self.step(self.model.flush)
        self.assertEqual(self.model.spec_map[1], produced)
        self.assertFalse(self.model.state[produced].free)

    def test_r1_may_except_producer_with_same_group_redefiner(self):
        log("R1: may-except producer redefined in its own group")
        group = self.rename(op(1, 2, may_except=True), op(3, 1), op(1, 4))
        produced = group.slots[0].new
        self.assertTrue(all(not slot.released_at_rename for slot in group.slots))
        self.step(self.model.issue, produced)
        self.assertEqual(self.model.state[produced].count, NRE)
        self.assertFalse(self.model.try_release(produced))

    def test_r2_limit_one_and_sixty_four(self):
        log("R2: mispredicted checkpoint retires at limits 1 and 64")
        for limit in (1, 64):
            self.model.reset_core()
            self.model.write_register(CKPT_LIMIT, limit)
            taken = [self.rename(op(None, 1, branch=True)).checkpoint for _ in range(limit)]
            with self.assertRaises(Stall):
                self.model.rename_group([op(None, 1, branch=True)])
            self.step(self.model.mispredict, taken[0])
            self.assertEqual(self.model.read_register(STATUS), 0)
            again = [self.rename(op(None, 1, branch=True)).checkpoint for _ in range(limit)]
            self.assertEqual(again[0], (taken[0] + 1) % 64)

    def test_r3_release_and_redefiner_commit(self):
        log("R3: last consumer and redefiner commit meet")
        for order in ("commit first", "release first"):
            self.model.reset_core()
            produced, first, second = self.redefine_with_consumer()
            self.step(self.model.commit, [first.slots[0].prev])
            self.step(self.model.issue, produced)
            self.step(self.model.commit, [second.slots[0].prev])
            if order == "commit first":
                self.step(self.model.commit, [second.slots[1].prev])
                self.assertFalse(self.model.try_release(produced))
                self.assertFalse(self.model.state[produced].released)
            else:
                self.assertTrue(self.model.try_release(produced))
                lookups = self.step(self.model.commit, [second.slots[1].prev])
                self.assertEqual(lookups, [(1, second.slots[1].new)])
                self.assertFalse(self.model.state[produced].released)
            self.assertTrue(self.model.state[produced].free)

    def test_r4_commit_frees_in_checkpoint_cycle(self):
        log("R4: frees of the checkpoint cycle are in its free bits")
        first = self.rename(op(1, 2), op(1, 3))
        commits = [slot.prev for slot in first.slots[:2]]
        self.step(self.model.commit, commits)
        freed = commits[1]
        branch = self.rename(op(4, 1), op(None, 4, branch=True), op(5, 1))
        self.assertIn(freed, self.model.checkpoints[branch.checkpoint].free)
        self.rename(op(6, 5))
        self.step(self.model.mispredict, branch.checkpoint)
        self.assertTrue(self.model.state[freed].free)
        self.assertFalse(self.model.state[branch.slots[0].new].free)
        self.assertTrue(self.model.state[branch.slots[2].new].free)

    def test_r5_released_mapping_reaches_committed_map(self):
        log("R5: commit lane of a released mapping updates the committed map")
        produced, first, second = self.redefine_with_consumer()
        self.step(self.model.commit, [first.slots[0].prev])
        self.step(self.model.issue, produced)
        self.assertTrue(self.model.try_release(produced))
        reuse = self.rename(op(9, 8), registers=[produced])
        self.assertTrue(self.model.state[produced].released)
        lookups = self.step(self.model.commit, [second.slots[0].prev, second.slots[1].prev])[1:]
        self.assertEqual(lookups, [(1, second.slots[1].new)])
        self.assertFalse(self.model.state[produced].released)
        self.assertFalse(self.model.state[produced].free)
        self.step(self.model.commit, [reuse.slots[0].prev])
        self.step(self.model.flush)
        self.assertEqual(self.model.spec_map[1], second.slots[1].new)
        self.assertEqual(self.model.spec_map[9], produced)
        self.assertFalse(self.model.state[produced].free)

    def test_r6_release_on_wrong_path_after_commit_free(self):
        log("R6: released bit cleared by the restore")
        live = self.rename(op(1, 2)).slots[0]
        redefiner = self.rename(op(3, 1), op(1, 4))
        branch = self.rename(op(None, 5, branch=True))
        self.step(self.model.issue, live.new)
        self.step(self.model.commit, [live.prev, redefiner.slots[0].prev, redefiner.slots[1].prev])
        self.assertTrue(self.model.state[live.new].free)
        wrong = self.rename(op(6, 7), registers=[live.new])
        self.rename(op(8, 6), op(6, 9))
        self.step(self.model.issue, live.new)
        self.assertTrue(self.model.try_release(live.new))
        self.assertEqual(wrong.slots[0].new, live.new)
        self.step(self.model.mispredict, branch.checkpoint)
        self.assertTrue(self.model.state[live.new].free)
        self.assertFalse(self.model.state[live.new].released)

    def test_r7_six_branches_cut_into_six_groups(self):
        log("R7: decode group with six branches")
        slots = [op(position, position + 1, branch=True) for position in range(6)]
        parts = cut(slots)
        self.assertEqual(len(parts), 6)
        self.assertEqual(len(cut([op(1), op(2, branch=True), op(3)])), 1)
        checkpoints = []
        for number, part in enumerate(parts):
            self.assertEqual([slot.valid for slot in part], [position == number for position in range(6)])
            group = self.rename(*part)
            checkpoints.append(group.checkpoint)
        maps = self.model.checkpoints[checkpoints[2]].spec_map
        self.step(self.model.mispredict, checkpoints[2])
        self.assertEqual(self.model.spec_map, list(maps))
        self.assertNotEqual(self.model.spec_map[2], initial_register(2))
        self.assertEqual(self.model.spec_map[3], initial_register(3))

    def test_r8_allocation_stall_leaks_nothing(self):
        log("R8: allocation runs dry and resumes")
        renamed = []
        while True:
            try:
                renamed.append(self.rename(*[op(arch, arch) for arch in range(6)]))
            except Stall:
                break
        free = self.model.free_registers()
        self.assertLess(len(free), 6)
        for group in renamed:
            self.step(self.model.issue, *[slot.srcs[0] for slot in group.slots])
            self.step(self.model.commit, [slot.prev for slot in group.slots])
        self.assertEqual(len(self.model.free_registers()), 8 * self.model.regs_per_slice - 32)
        self.rename(*[op(arch, arch) for arch in range(6)])

    def test_s1_unread_register_is_not_released(self):
        log("S1: unread register waits for its redefiner's commit")
        produced = self.rename(op(1, 2)).slots[0].new
        redefiner = self.rename(op(1, 3))
        self.assertEqual(self.model.state[produced].count, 0)
        self.assertFalse(self.model.try_release(produced))
        lookups = self.step(self.model.commit, [initial_register(1), redefiner.slots[0].prev])
        self.assertEqual(lookups[1], (1, redefiner.slots[0].new))
        self.assertTrue(self.model.state[produced].free)

    def test_s2_flush_only_at_a_marking_instruction(self):
        log("S2: flush legality")
        group = self.rename(op(1, 2), op(3, 1, may_except=True), op(4, 3))
        with self.assertRaises(ProtocolError):
            self.model.flush()
        self.step(self.model.commit, [group.slots[0].prev])
        self.step(self.model.flush)
        self.assertEqual(self.model.read_register(FLUSHES), 1)
        self.assertEqual(self.model.spec_map[1], group.slots[0].new)
        plain = self.rename(op(None, 1), op(None, 2, branch=True))
        with self.assertRaises(ProtocolError):
            self.model.flush()
        self.step(self.model.flush, 1)
        self.assertEqual(self.model.read_register(FLUSHES), 2)

    def test_mispredict_with_a_flush_is_ignored_but_counted(self):
        log("flush and mispredict together: the flush acts, both are counted")
        group = self.rename(op(1, 2, may_except=True), op(None, 1, branch=True), op(1, 3))
        self.step(self.model.flush, 0, True)
        self.assertEqual(self.model.read_register(FLUSHES), 1)
        self.assertEqual(self.model.read_register(MISPREDICTS), 1)
        self.assertEqual(self.model.read_register(STATUS), 0)
        self.assertEqual(self.model.spec_map[1], initial_register(1))
        self.assertTrue(self.model.state[group.slots[0].new].free)

    def test_s3_squashed_group_returns_its_registers(self):
        log("S3: squashed group still allocates, restore returns it")
        branch = self.rename(op(None, 1, branch=True))
        free_before = set(self.model.free_registers())
        squashed = self.rename(op(1, 2), op(2, 1), dispatched=False)
        self.assertEqual(self.model.read_register(RENAMED), 1)
        self.assertTrue(all(slot.new not in self.model.free_registers() for slot in squashed.slots[:2]))
        self.step(self.model.mispredict, branch.checkpoint)
        self.assertEqual(set(self.model.free_registers()), free_before)
        self.assertEqual(self.model.read_register(MISPREDICTS), 1)

    def test_s4_two_commit_lanes_on_one_register(self):
        log("S4: two lanes of one cycle name the same register")
        produced, first, second = self.redefine_with_consumer()
        self.step(self.model.commit, [first.slots[0].prev])
        self.step(self.model.issue, produced)
        self.assertTrue(self.model.try_release(produced))
        reuse = self.rename(op(9, 8), op(9, 10), registers=[produced, self.model.free_registers()[0]])
        self.step(self.model.commit, [second.slots[0].prev])
        lookups = self.step(self.model.commit, [second.slots[1].prev, reuse.slots[0].prev, reuse.slots[1].prev])
        self.assertEqual(lookups[0], (1, second.slots[1].new))
        self.assertEqual(lookups[2], (9, reuse.slots[1].new))
        self.assertTrue(self.model.state[produced].free)
        self.assertFalse(self.model.state[produced].released)
        self.assertEqual(self.model.committed_map[1], second.slots[1].new)
        self.assertEqual(self.model.committed_map[9], reuse.slots[1].new)


class NegativeTest(ScenarioCase):

    def test_injected_double_allocation_is_caught(self):
        log("negative: a mapped register marked free and allocated again")
        mapped = self.rename(op(1, 2)).slots[0].new
        self.model.state[mapped].free = True
        self.model.rename_group([op(5, 6)], registers=[mapped])
        with self.assertRaisesRegex(InvariantError, "allocated twice"):
            self.model.check_invariants()

    def test_injected_leak_is_caught(self):
        log("negative: a freed register left allocated")
        group = self.rename(op(1, 2), op(1, 3))
        self.model.commit([group.slots[0].prev, group.slots[1].prev])
        self.model.state[group.slots[0].new].free = False
        with self.assertRaises(InvariantError):
            self.model.check_invariants()

    def test_injected_restore_fault_is_caught(self):
        log("negative: restore that keeps a stale released bit")
        live = self.rename(op(1, 2)).slots[0]
        redefiner = self.rename(op(3, 1), op(1, 4))
        branch = self.rename(op(None, 5, branch=True))
        self.model.issue(live.new)
        self.model.commit([live.prev, redefiner.slots[0].prev, redefiner.slots[1].prev])
        self.model.rename_group([op(6, 7)], registers=[live.new])
        self.model.rename_group([op(8, 6), op(6, 9)])
        self.model.issue(live.new)
        self.model.try_release(live.new)
        self.model.mispredict(branch.checkpoint)
        self.model.state[live.new].released = True
        with self.assertRaisesRegex(InvariantError, "released bit"):
            self.model.check_invariants()


class RandomHarness:
    """Drives the model with legal random traffic and checks invariants every cycle."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.model = RenameModel()
        self.window = []
        self.pending_checkpoints = set()
        self.committed = [initial_register(arch) for arch in range(32)]
        self.figures = dict(cycles=0, renamed=0, releases=0, mispredicts=0, flushes=0, stalls=0, commits=0,
                            skips=0, restored_releases=0)
        self.marking_rate = 0.25

    def random_slot(self):
        if self.random.random() < 0.15:
            return DecodeSlot(valid=False)
        kind = self.random.random() / self.marking_rate
        return op(self.random.randrange(32) if self.random.random() < 0.8 else None,
                  *[self.random.randrange(32) for _ in range(self.random.randrange(4))],
                  branch=kind < 0.5, may_except=0.5 <= kind < 1.0)

    def cycle(self):
        model = self.model
        self.figures["cycles"] += 1

        # alternate dense and sparse branch phases
        self.marking_rate = 0.25 if self.figures["cycles"] // 250 % 2 else 0.04

        # issue tags
        candidates = [(entry, reg) for entry in self.window for reg in entry["pending"]]
        self.random.shuffle(candidates)
        tags = candidates[:self.random.randrange(ISSUE_LANES + 1)]
        for entry, reg in tags:
            entry["pending"].remove(reg)
        model.issue(*[reg for _, reg in tags])

        # commit in order
        lanes, taken = [], 0
        for entry in self.window:
            if len(lanes) == COMMIT_LANES or entry["pending"] or self.random.random() < 0.1:
                break
            if entry["checkpoint"] in self.pending_checkpoints:
                break
            taken += 1
            if entry["dst"] is not None:
                lanes.append(entry)
        while taken and self.window[taken - 1]["dst"] is None:
            taken -= 1
        self.figures["skips"] += sum(model.state[entry["prev"]].released for entry in lanes)
        lookups = model.commit([entry["prev"] for entry in lanes])
        for entry, (arch, succ) in zip(lanes, lookups):
            assert (arch, succ) == (entry["dst"], entry["new"]), "lookup disagrees with the instruction"
            self.committed[arch] = succ
        self.figures["commits"] += len(lanes)
        del self.window[:taken]
        assert model.committed_map == self.committed, "committed map disagrees"

        # release
        if self.random.random() < 0.7:
            self.figures["releases"] += len(model.release_all())
        else:
            for reg in self.random.sample(model.registers, 20):
                self.figures["releases"] += model.try_release(reg)

        # rename
        if self.random.random() < 0.8:
            for part in cut([self.random_slot() for _ in range(6)]):
                registers = None
                needed = sum(1 for slot in part if slot.valid and slot.dst is not None)
                free = model.free_registers()
                if self.random.random() < 0.3 and len(free) >= needed:
                    registers = self.random.sample(free, needed)
                try:
                    group = model.rename_group(part, registers=registers, dispatched=self.random.random() < 0.9)
                except Stall:
                    self.figures["stalls"] += 1
                    break
                for slot, renamed in zip(part, group.slots):
                    if slot.valid:
                        self.window.append(dict(
                            dst=slot.dst, new=renamed.new, prev=renamed.prev, marking=slot.marking,
                            pending=[reg for reg in renamed.srcs if reg != NO_REG],
                            checkpoint=group.checkpoint if slot.branch else None))
                        self.figures["renamed"] += 1
                if group.checkpoint is not None:
                    self.pending_checkpoints.add(group.checkpoint)

        # resolve or mispredict
        if self.pending_checkpoints and self.random.random() < 0.3:
            index = self.random.choice(sorted(self.pending_checkpoints))
            if self.random.random() < 0.2:
                released = {reg for reg in model.registers if model.state[reg].released}
                model.mispredict(index)
                self.figures["mispredicts"] += 1
                self.figures["restored_releases"] += len(
                    {reg for reg in released if not model.state[reg].released})
                del self.window[len(model.in_flight):]
                self.pending_checkpoints &= {entry["checkpoint"] for entry in self.window}
                self.pending_checkpoints -= {index}
            else:
                model.resolve(index)
                self.pending_checkpoints.discard(index)

        # flush at a legal point
        if self.random.random() < 0.01:
            skip = 0
            while skip < len(self.window) and self.window[skip]["dst"] is None \
                    and not self.window[skip]["pending"] \
                    and self.window[skip]["checkpoint"] not in self.pending_checkpoints:
                skip += 1
            if skip == len(self.window) or self.window[skip]["marking"]:
                model.flush(skip)
                self.figures["flushes"] += 1
                self.window = []
                self.pending_checkpoints = set()

        # register port
        if self.random.random() < 0.02:
            model.write_register(CONTROL, self.random.random() < 0.8)
        if self.random.random() < 0.01:
            model.write_register(CKPT_LIMIT, self.random.choice([1, 2, 8, 64]))

        model.check_invariants()


class RandomTest(unittest.TestCase):

    def run_seed(self, seed, cycles):
        harness = RandomHarness(seed)
        start = time.monotonic()
        for number in range(cycles):
            harness.cycle()
            if number % 1000 == 999:
                log(f"seed {seed}: {number + 1} cycles, {harness.figures}")
        log(f"seed {seed}: done in {time.monotonic() - start:.1f} s")
        for name in ("releases", "mispredicts", "flushes", "stalls", "commits", "skips", "restored_releases"):
            self.assertGreater(harness.figures[name], 0, name)

    def test_random_seed_1(self):
        self.run_seed(1, 3000)

    def test_random_seed_2(self):
        self.run_seed(2, 3000)


if __name__ == "__main__":
    unittest.main()
