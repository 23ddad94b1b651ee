# -----------------------------------------------------------------------------
# test_prf_model.py: unit tests of the reference model
# -----------------------------------------------------------------------------

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import FIELDS, Stimulus, format_line, parse_line, run_open, tag  # noqa: E402
from prf_model import (CAUSE_BYPASS_MISS, CAUSE_DENIED, CAUSE_NOT_READY, IssueSlot, PrfModel,  # noqa: E402
                       arbitrate, entry_of)


def outcome(lines, issue_cycle, slot):
    outputs = lines[issue_cycle + 4][1]
    if outputs.opd_valid[slot]:
        return "delivered", outputs.opd_data[2 * slot:2 * slot + 2]
    if outputs.rpl_valid[slot]:
        return "replayed", outputs.rpl_cause[slot]
    return "none", None


class ModelTest(unittest.TestCase):

    def setUp(self):
        self.stimulus = Stimulus(40)
        self.stimulus.reset(0, 2)
        for bank in range(6):
            self.stimulus.result(4, tag(bank, 7), 0x100 + bank)

    def test_port_sharing_and_denial(self):
        ops = [IssueSlot(1, i, 0, [1, 0], [tag(2, i), 0], [0, 0], 0, 0, 0) for i in range(3)]
        ops += [IssueSlot(1, 3, 0, [1, 0], [tag(2, 0), 0], [1, 0], 0, 0, 0)]
        ops += [IssueSlot() for _ in range(2)]
        granted, ports = arbitrate(ops)
        self.assertEqual(granted[:4], [True, True, False, True])
        self.assertEqual(ports, {tag(2, 0): (2, 0), tag(2, 1): (2, 1)})

    def test_reissue_after_bypass_miss(self):
        self.stimulus.issue(8, 0, 0x11, [(tag(1, 7), 1)], pidx=3)
        self.stimulus.issue(14, 0, 0x11, [(tag(1, 7), 1)], reissue=1, pidx=3)
        lines, _ = run_open(self.stimulus, 2)
        self.assertEqual(outcome(lines, 8, 0), ("replayed", CAUSE_BYPASS_MISS))
        self.assertEqual(outcome(lines, 14, 0)[0], "delivered")
        self.assertEqual(lines[18][1].rpl_id[0], 0x11)
        self.assertEqual(lines[18][1].opd_data[0], 0x101)

    def test_write_through_at_one_held_stage(self):
        producer = tag(3, 9)
        self.stimulus.issue(10, 3, 0x20, [(tag(3, 7), 0)], dst=producer)
        self.stimulus.result(13, producer, 0xABCD)
        self.stimulus.issue(10, 0, 0x21, [(producer, 0)])
        self.stimulus.issue(13, 1, 0x22, [(producer, 0)])
        self.stimulus.issue(14, 2, 0x23, [(producer, 0)])
        lines, _ = run_open(self.stimulus, 1)
        self.assertEqual(outcome(lines, 10, 0), ("replayed", CAUSE_NOT_READY))
        self.assertEqual(outcome(lines, 13, 1), ("delivered", [0xABCD, 0]))
        self.assertEqual(outcome(lines, 14, 2), ("delivered", [0xABCD, 0]))

    def test_denied_producer_consumer(self):
        destination = tag(2, 6)
        self.stimulus.issue(10, 0, 0x30, [(tag(5, 0), 0)])
        self.stimulus.issue(10, 1, 0x31, [(tag(5, 1), 0)])
        self.stimulus.issue(10, 2, 0x32, [(tag(5, 2), 0), (tag(5, 3), 0)], dst=destination)
        self.stimulus.issue(12, 0, 0x33, [(destination, 0)])
        lines, _ = run_open(self.stimulus, 2)
        self.assertEqual(outcome(lines, 10, 2), ("replayed", CAUSE_DENIED))
        self.assertEqual(outcome(lines, 12, 0), ("replayed", CAUSE_NOT_READY))

    def deny_producer(self, cycle, destination, op_id=0x30):
        self.stimulus.issue(cycle, 0, op_id, [(tag(5, 0), 0)])
        self.stimulus.issue(cycle, 1, op_id + 1, [(tag(5, 1), 0)])
        self.stimulus.issue(cycle, 2, op_id + 2, [(tag(5, 2), 0), (tag(5, 3), 0)], dst=destination)

    def reissue_producer(self, cycle, destination, op_id=0x32):
        self.stimulus.issue(cycle, 2, op_id, [(tag(5, 2), 0), (tag(5, 3), 0)], dst=destination, reissue=1)

    def test_replayed_producer_result_dropped(self):
        destination = tag(2, 6)
        self.deny_producer(10, destination)

        # tag sent in the cycle of the outcome, no value behind it
        self.stimulus.result(14, destination, 0xBAD0BAD0BAD0BAD0)
        self.stimulus.issue(12, 0, 0x50, [(destination, 1)])
        self.stimulus.issue(13, 1, 0x51, [(destination, 1)])
        self.stimulus.issue(16, 3, 0x52, [(destination, 0)])

        # reissued producer and its own result
        self.reissue_producer(20, destination)
        self.stimulus.result(24, destination, 0x600D)
        self.stimulus.issue(22, 0, 0x53, [(destination, 1)])
        self.stimulus.issue(28, 1, 0x54, [(destination, 0)])

        lines, model = run_open(self.stimulus, 2)
        self.assertEqual(outcome(lines, 10, 2), ("replayed", CAUSE_DENIED))
        self.assertEqual(outcome(lines, 12, 0), ("replayed", CAUSE_BYPASS_MISS))
        self.assertEqual(outcome(lines, 13, 1), ("replayed", CAUSE_BYPASS_MISS))
        self.assertEqual(outcome(lines, 16, 3), ("replayed", CAUSE_NOT_READY))
        self.assertEqual(outcome(lines, 20, 2)[0], "delivered")
        self.assertEqual(outcome(lines, 22, 0), ("delivered", [0x600D, 0]))
        self.assertEqual(outcome(lines, 28, 1), ("delivered", [0x600D, 0]))
        self.assertEqual(model.counters["protocol"], 0)
        self.assertEqual(model.lane_error, [0] * 6)

    def test_replayed_tag_edges(self):
        destination = tag(2, 6)
        for offset, taken in ((0, True), (1, False), (2, True)):
            with self.subTest(edge=f"o+{offset}"):
                self.setUp()
                self.deny_producer(10, destination)
                value = 0x1111 * (offset + 1)
                self.stimulus.result(13 + offset, destination, value)
                self.stimulus.issue(11 + offset, 0, 0x50, [(destination, 1)])
                self.stimulus.issue(22, 1, 0x51, [(destination, 0)])

                lines, model = run_open(self.stimulus, 2)
                self.assertEqual(outcome(lines, 10, 2), ("replayed", CAUSE_DENIED))
                if taken:
                    self.assertEqual(outcome(lines, 11 + offset, 0), ("delivered", [value, 0]))
                    self.assertEqual(outcome(lines, 22, 1), ("delivered", [value, 0]))
                else:
                    self.assertEqual(outcome(lines, 11 + offset, 0), ("replayed", CAUSE_BYPASS_MISS))
                    self.assertEqual(outcome(lines, 22, 1), ("replayed", CAUSE_NOT_READY))
                self.assertEqual(model.counters["protocol"], 0)

    def test_core_reset_clears_replayed_destination(self):
        destination = tag(2, 6)
        self.deny_producer(10, destination)

        # reset pin first sampled low on the producer's outcome edge
        self.stimulus.reset(13, 14)
        self.stimulus.result(16, destination, 0x4444)
        self.stimulus.issue(16, 0, 0x50, [(destination, 1)])
        self.stimulus.issue(20, 1, 0x51, [(destination, 0)])

        model = PrfModel(2)
        kept = []
        for inputs in self.stimulus.cycles:
            model.clock(inputs)
            kept.append(list(model.replayed_entry))
        self.assertEqual(kept[13][2], entry_of(destination))
        self.assertEqual(kept[14], [None] * 6)

        lines, _ = run_open(self.stimulus, 2)
        self.assertEqual(outcome(lines, 10, 2), ("replayed", CAUSE_DENIED))
        self.assertEqual(outcome(lines, 16, 0), ("delivered", [0x4444, 0]))
        self.assertEqual(outcome(lines, 20, 1), ("delivered", [0x4444, 0]))

    def test_lookup_on_training_edge_reads_old_value(self):
        producer = tag(0, 12)
        self.stimulus.result(12, producer, 5)
        self.stimulus.issue(10, 0, 0x40, [(producer, 1)], pidx=33)
        self.stimulus.issue(11, 0, 0x41, [(producer, 1)], pidx=33)
        for cycle in range(12, 18):
            self.stimulus.lookup(cycle, 1, 33)
        lines, _ = run_open(self.stimulus, 2)
        bypass = [lines[cycle + 1][1].prd_bypass[2] for cycle in range(12, 18)]
        self.assertEqual(bypass, [0, 0, 0, 1, 1, 1])

    def test_line_format(self):
        lines, _ = run_open(self.stimulus, 2)
        text = format_line(*lines[5])
        self.assertEqual(len(text.split()), len(FIELDS))
        self.assertEqual(parse_line(text)["res_data"] >> 64 * 3 & 0xFFFF, 0x103)


if __name__ == "__main__":
    unittest.main()
