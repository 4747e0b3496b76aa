import os
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import bounds
import dfi_stream
import dmc_model
from dmc_model import Client, Pattern, Request, run

CASES = os.path.join(HERE, "..", "tests", "cases")


def clients_with(**requests):
    clients = [Client(c) for c in range(len(dmc_model.CLIENTS))]
    for name, items in requests.items():
        clients[dmc_model.CLIENTS.index(name)].requests = [Request(*item) for item in items]
    return clients


class PatternTiming(unittest.TestCase):
    def test_lone_idle_read_takes_five_cycles(self):
        handshake = 100
        clients = clients_with(disp=[("R", 0x12345, handshake)])
        controller = run(clients, [0, 256, 0, 0, 0], [1] * 5, 65535)
        self.assertEqual(len(controller.patterns), 1)
        self.assertEqual(controller.patterns[0].start - handshake, 5)

    def test_chained_reads_start_sixteen_apart(self):
        clients = clients_with(disp=[("R", 0x00100), ("R", 0x00200), ("R", 0x00300)])
        controller = run(clients, [0, 256, 0, 0, 0], [4] * 5, 65535)
        starts = [p.start for p in controller.patterns]
        self.assertEqual([b - a for a, b in zip(starts, starts[1:])], [16, 16])
        self.assertEqual(dfi_stream.check(dfi_stream.expand(controller.patterns, [])), [])

    def test_read_after_write_waits_for_w2r(self):
        clients = clients_with(adas=[("W", 0x00100), ("R", 0x00200), ("W", 0x00300)])
        controller = run(clients, [0, 0, 0, 256, 0], [4] * 5, 65535)
        starts = [p.start for p in controller.patterns]
        self.assertEqual([p.kind for p in controller.patterns], ["W", "R", "W"])
        self.assertEqual(starts[1] - starts[0], 16 + 4)
        self.assertEqual(starts[2] - starts[1], 16 + 2)

    def test_refresh_takes_twenty_eight_cycles(self):
        clients = clients_with(disp=[("R", 0x00100), ("R", 0x00200)])
        controller = run(clients, [0, 256, 0, 0, 0], [4] * 5, 32)
        first, second = controller.patterns
        refresh = controller.refreshes[0]
        self.assertEqual(refresh.start, first.start + 16)
        self.assertEqual(refresh.ref_cycle, refresh.start + 10)
        self.assertEqual(second.start - refresh.start, 28)
        stream = dfi_stream.expand(controller.patterns, controller.refreshes[:1])
        self.assertEqual(dfi_stream.check(stream), [])

    def test_write_never_follows_a_write_at_seventeen(self):
        clients = clients_with(cam=[("W", 0x00100), ("W", 0x00200)])
        controller = run(clients, [0, 0, 245, 0, 0], [1] * 5, 65535)
        first, second = controller.patterns
        self.assertEqual(second.pick, first.pick + 17)
        self.assertEqual(second.start - first.start, 18)

    def test_credit_gates_the_first_pick(self):
        clients = clients_with(cam=[("W", 0x00100)])
        controller = run(clients, [0, 0, 64, 0, 0], [1] * 5, 65535)
        self.assertEqual(controller.patterns[0].pick, 4096 // 64)


class RegisterWrites(unittest.TestCase):
    def test_refresh_interval_is_clamped(self):
        for written, stored in ((500, 500), (1091, 1091), (1092, 1092), (1093, 1092), (0x7FFF, 1092), (0xFFFF, 1092)):
            controller = dmc_model.Controller([0] * 5, [1] * 5, written)
            self.assertEqual(controller.refresh_interval, stored, f"REFRESH written {written:#06x}")

    def test_clamped_interval_spaces_refreshes(self):
        controller = run(clients_with(), [0] * 5, [1] * 5, 0xFFFF, cycles=3300)
        starts = [refresh.start for refresh in controller.refreshes]
        self.assertEqual(starts, [1094, 2186, 3278])

    def test_short_interval_leaves_no_pick(self):
        reads = [("R", 0x00100 * (i + 1), 200 + i) for i in range(20)]
        for interval, served in ((0, False), (5, False), (29, False), (30, False), (31, True)):
            controller = run(clients_with(disp=reads), [0, 256, 0, 0, 0], [4] * 5, interval, cycles=3000)
            self.assertEqual(len(controller.patterns) > 0, served, f"REFRESH {interval}")
            self.assertGreater(len(controller.refreshes), 90, f"REFRESH {interval}")


class Ddr2Rules(unittest.TestCase):
    def errors(self, *patterns, refreshes=()):
        items = [Pattern(start, kind, 1, 0x00100 * (i + 1), start - 2) for i, (start, kind) in enumerate(patterns)]
        return dfi_stream.check(dfi_stream.expand(items, list(refreshes)))

    def test_turnarounds_are_the_shortest_legal(self):
        self.assertEqual(self.errors((0, "R"), (18, "W"), (38, "R")), [])
        self.assertNotEqual(self.errors((0, "R"), (17, "W")), [])
        self.assertNotEqual(self.errors((0, "W"), (19, "R")), [])
        self.assertNotEqual(self.errors((0, "W"), (17, "W")), [])
        self.assertEqual(self.errors((0, "W"), (18, "W")), [])

    def test_refresh_after_write_is_the_shortest_legal(self):
        refresh = dmc_model.Refresh(16, 13)
        self.assertEqual(self.errors((0, "W"), (44, "R"), refreshes=[refresh]), [])
        early = dmc_model.Refresh(15, 12)
        self.assertNotEqual(self.errors((0, "W"), (44, "R"), refreshes=[early]), [])
        self.assertNotEqual(self.errors((0, "W"), (43, "R"), refreshes=[refresh]), [])


class Figures(unittest.TestCase):
    def test_case_matches_expect_file(self):
        case = dmc_model.read_case(os.path.join(CASES, "model_case.txt"))
        lines = dmc_model.pattern_lines(dmc_model.run_case(case))
        with open(os.path.join(CASES, "model_expect.txt")) as handle:
            expected = [line.strip() for line in handle if not line.startswith("#")]
        self.assertEqual(lines, expected)

    def test_safety_clamp_is_derived(self):
        self.assertEqual(bounds.safety_turnaround("R", competitors=False, refresh=False), 35)
        self.assertEqual(bounds.safety_turnaround("W", competitors=False, refresh=False), 39)
        self.assertEqual(bounds.safety_rate_max(), dmc_model.SAF_RATE_MAX)

    def test_latency_formula_covers_the_search(self):
        for higher in range(3):
            for refresh in (False, True):
                worst = max(bounds.blocking(kind, refresh, higher) for kind in "RW")
                self.assertLessEqual(worst, bounds.formula_blocking(higher, int(refresh)))

    def test_bench_settings_fit_the_bus(self):
        self.assertLessEqual(sum(dmc_model.BENCH_RATE), bounds.max_rate_total())
        rates = list(dmc_model.BENCH_RATE)
        for c in range(len(rates)):
            self.assertLessEqual(bounds.burst_needed(c, rates, dmc_model.BENCH_BURST), dmc_model.BENCH_BURST[c])


if __name__ == "__main__":
    unittest.main()
