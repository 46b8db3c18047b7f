// Detector engine testbench

#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "Vdetector_engine.h"
#include "verilated.h"

namespace {

const int kModules = 8;
const int kBins = 256;
const int kWindowCycles = 180;
const int kCyclesPerSample = 6;
const int kHop = 256;
const long kHoldLimit = 173;   // 2 + 2 x 68 table cycles and 35 of write queue

enum EventKind { kReset, kAllowed, kWrite, kRead, kReadHeld };
enum WindowKind { kAborted, kWarmup, kNormal };

struct Event {
  long cycle;
  int kind;
  long a, b;
};

struct RampEvent {
  long cycle;
  long ramp, status;
};

struct Window {
  long start;
  int module, kind;
  int64_t bin[kBins][2];
  int64_t expected[kBins][4];
  int64_t sum[kBins][4] = {};
  int contributions = 0;
};

struct Check {
  long compared = 0;
  long failed = 0;
  std::string first;

  void note(bool ok, const std::string& what) {
    compared++;
    if (!ok && failed++ == 0) first = what;
  }
};

std::vector<std::string> check_order = {"bins", "warmup", "timing", "window", "ramp", "status",
                                        "readback", "order", "assertions"};

int64_t saturate18(int64_t v) {
  return v > 131071 ? 131071 : v < -131072 ? -131072 : v;
}

int64_t signed18(uint64_t v) {
  v &= 0x3ffff;
  return v & 0x20000 ? int64_t(v) - 0x40000 : int64_t(v);
}

uint64_t pack_bin(int64_t re, int64_t im) {
  return (uint64_t(im & 0x3ffff) << 18) | uint64_t(re & 0x3ffff);
}

uint64_t noise_state = 0x9e3779b97f4a7c15ull;

uint64_t noise() {
  noise_state = noise_state * 6364136223846793005ull + 1442695040888963407ull;
  return noise_state >> 28;
}

bool expect_word(FILE* in, const char* word) {
  char text[64];
  return fscanf(in, "%63s", text) == 1 && std::string(text) == word;
}

__attribute__((format(printf, 1, 2))) std::string format(const char* pattern, ...) {
  char text[200];
  va_list args;
  va_start(args, pattern);
  vsnprintf(text, sizeof text, pattern, args);
  va_end(args);
  return text;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 3) {
    fprintf(stderr, "usage: %s case.txt detectors\n", argv[0]);
    return 2;
  }
  const int built_detectors = atoi(argv[2]);

  // load case
  FILE* in = fopen(argv[1], "r");
  if (!in) {
    fprintf(stderr, "cannot open %s\n", argv[1]);
    return 2;
  }
  char name[64];
  long detectors = 0, cycles = 0, count = 0;
  bool ok = fscanf(in, " case %63s detectors %ld cycles %ld events %ld", name, &detectors, &cycles,
                   &count) == 4;
  std::vector<Event> events(ok ? count : 0);
  for (auto& e : events)
    ok = ok && fscanf(in, "%ld %d %ld %ld", &e.cycle, &e.kind, &e.a, &e.b) == 4;
  ok = ok && expect_word(in, "ramp") && fscanf(in, "%ld", &count) == 1;
  std::vector<RampEvent> ramps(ok ? count : 0);
  for (auto& r : ramps)
    ok = ok && fscanf(in, "%ld %ld %ld", &r.cycle, &r.ramp, &r.status) == 3;
  ok = ok && expect_word(in, "windows") && fscanf(in, "%ld", &count) == 1;
  std::vector<std::unique_ptr<Window>> windows;
  for (long i = 0; ok && i < count; i++) {
    auto w = std::make_unique<Window>();
    ok = fscanf(in, "%ld %d %d", &w->start, &w->module, &w->kind) == 3;
    for (int b = 0; ok && b < kBins; b++)
      ok = fscanf(in, "%ld %ld %ld %ld %ld %ld", &w->bin[b][0], &w->bin[b][1], &w->expected[b][0],
                  &w->expected[b][1], &w->expected[b][2], &w->expected[b][3]) == 6;
    windows.push_back(std::move(w));
  }
  fclose(in);
  if (!ok || detectors != built_detectors) {
    fprintf(stderr, "%s: unreadable case file or wrong detector count\n", argv[1]);
    return 2;
  }
  printf("%s: %ld cycles, %zu events, %zu windows\n", name, cycles, events.size(), windows.size());

  // index windows by module
  std::vector<std::vector<Window*>> by_module(kModules);
  for (auto& w : windows) by_module[w->module].push_back(w.get());
  auto window_at = [&](int module, long cycle) -> Window* {
    auto& list = by_module[module];
    Window* found = nullptr;
    for (auto* w : list)
      if (w->start <= cycle && cycle < w->start + kWindowCycles) found = w;
    return found;
  };

  // The window a contribution belongs to is the latest of its module opened at or before it.
  auto owner_of = [&](int module, long cycle) -> Window* {
    Window* found = nullptr;
    for (auto* w : by_module[module])
      if (w->start <= cycle && (!found || w->start > found->start)) found = w;
    return found;
  };
  long latest_offset = -1;

  auto context = std::make_unique<VerilatedContext>();
  context->fatalOnError(false);
  auto dut = std::make_unique<Vdetector_engine>(context.get());
  std::map<std::string, Check> checks;

  // run cycles
  size_t next_event = 0, next_ramp = 0;
  int reset = 1, allowed = 0;
  long samples = 0;
  long expected_ramp = -1, expected_status = -1;
  uint64_t bank_pipe[3][2] = {};
  std::vector<std::pair<long, long>> pending_reads;
  const Event* waiting = nullptr;
  long held_reads = 0, longest_hold = 0;
  for (long cycle = 0; cycle < cycles; cycle++) {
    dut->table_write_strobe = 0;
    dut->table_read_strobe = 0;
    while (next_event < events.size() && events[next_event].cycle == cycle) {
      const Event& e = events[next_event++];
      if (e.kind == kReset) reset = int(e.a);
      if (e.kind == kAllowed) allowed = int(e.a);
      if (waiting && (e.kind == kWrite || e.kind == kRead || e.kind == kReadHeld)) {
        checks["order"].note(false, format("cycle %ld: access scheduled while the read of cycle %ld is held",
                                           cycle, waiting->cycle));
        continue;
      }
      if (e.kind == kWrite) {
        dut->table_write_strobe = 1;
        dut->table_address = uint32_t(e.a);
        dut->table_write_data = uint32_t(e.b);
      }
      if (e.kind == kRead || e.kind == kReadHeld) waiting = &e;
    }

    // strobe a read once no table write is queued, as the port does
    if (waiting && !dut->table_read_hold) {
      long held = cycle - waiting->cycle;
      bool expect_held = waiting->kind == kReadHeld;
      checks["order"].note((held > 0) == expect_held && held <= kHoldLimit,
                           format("read of 0x%lx at cycle %ld held %ld cycles, %s", waiting->a, waiting->cycle,
                                  held, expect_held ? "expected held" : "expected at once"));
      held_reads += held > 0;
      if (held > longest_hold) longest_hold = held;
      dut->table_read_strobe = 1;
      dut->table_address = uint32_t(waiting->a);
      pending_reads.push_back({cycle + 2, waiting->b});
      waiting = nullptr;
    }
    dut->reset = reset;
    dut->outputs_allowed = allowed;

    // present samples
    if (reset) samples = 0;
    dut->sample_valid = !reset && cycle % kCyclesPerSample == 5;
    dut->hop_position = uint32_t(samples % kHop);
    if (dut->sample_valid) samples++;

    // answer bank reads two cycles late
    dut->bin_data_a = bank_pipe[2][0];
    dut->bin_data_b = bank_pipe[2][1];

    dut->clk = 0;
    dut->eval();

    // track bank reads
    for (int stage = 2; stage > 0; stage--) {
      bank_pipe[stage][0] = bank_pipe[stage - 1][0];
      bank_pipe[stage][1] = bank_pipe[stage - 1][1];
    }
    {
      int module = dut->bin_module;
      int bin = dut->bin_address;
      Window* w = window_at(module, cycle);
      uint64_t real = w ? pack_bin(w->bin[bin][0], w->bin[bin][1]) : noise();
      bank_pipe[1][module & 1] = real;
      bank_pipe[1][1 - (module & 1)] = noise();
    }

    // check ramp and status
    while (next_ramp < ramps.size() && ramps[next_ramp].cycle <= cycle) {
      expected_ramp = ramps[next_ramp].ramp;
      expected_status = ramps[next_ramp].status;
      next_ramp++;
    }
    if (expected_ramp >= 0) {
      checks["ramp"].note(long(dut->ramp_level) == expected_ramp,
                          format("cycle %ld: ramp %ld, expected %ld", cycle, long(dut->ramp_level),
                                 expected_ramp));
      checks["status"].note(long(dut->status) == expected_status,
                            format("cycle %ld: status 0x%lx, expected 0x%lx", cycle, long(dut->status),
                                   expected_status));
    }

    // collect contributions
    if (dut->contribution_valid) {
      int module = dut->contribution_module;

      // assert the contribution inside its own module window
      Window* owner = owner_of(module, cycle);
      long offset = owner ? cycle - owner->start : -1;
      checks["window"].note(owner && offset < kWindowCycles,
                            format("cycle %ld: contribution of module %d at cycle %ld of its window, limit %d",
                                   cycle, module, offset, kWindowCycles - 1));
      if (offset > latest_offset) latest_offset = offset;
      Window* w = window_at(module, cycle);
      int bank = module & 1 ? 2 : 1;
      checks["timing"].note(w && int(dut->contribution_valid) == bank,
                            format("cycle %ld: contribution of module %d, bank bits %ld", cycle, module,
                                   long(dut->contribution_valid)));
      if (w) {
        int bin = dut->contribution_bin;
        w->sum[bin][0] += signed18(dut->nuller_contribution);
        w->sum[bin][1] += signed18(dut->nuller_contribution >> 18);
        w->sum[bin][2] += signed18(dut->carrier_contribution);
        w->sum[bin][3] += signed18(dut->carrier_contribution >> 18);
        w->contributions++;
      }
    }

    // check host reads
    for (auto& r : pending_reads)
      if (r.first == cycle)
        checks["readback"].note(long(dut->table_read_data) == r.second,
                                format("cycle %ld: read 0x%lx, expected 0x%lx", cycle,
                                       long(dut->table_read_data), r.second));

    dut->clk = 1;
    dut->eval();

    if (cycle % 50000 == 0 && cycle) printf("  cycle %ld\n", cycle);
  }

  if (waiting)
    checks["order"].note(false, format("read of cycle %ld still held at the end", waiting->cycle));
  printf("%s: %ld reads held, longest %ld cycles\n", name, held_reads, longest_hold);

  // report the pipeline depth behind the detector cycles
  if (latest_offset >= 0)
    printf("%s: latest contribution at window cycle %ld of %d, pipeline depth %ld of %d\n", name, latest_offset,
           kWindowCycles, latest_offset + 1 - 2 * built_detectors, kWindowCycles - 2 * built_detectors);

  // compare windows
  for (auto& w : windows) {
    if (w->kind == kWarmup)
      checks["warmup"].note(w->contributions == 0,
                            format("window at %ld (module %d): %d contributions in warm-up", w->start,
                                   w->module, w->contributions));
    if (w->kind != kNormal) continue;
    bool same = true;
    int first = -1, comb = 0;
    for (int b = 0; b < kBins; b++)
      for (int k = 0; k < 4; k++)
        if (saturate18(w->sum[b][k]) != w->expected[b][k] && same) {
          same = false;
          first = b;
          comb = k;
        }
    checks["bins"].note(same, same ? "" : format("window at %ld (module %d): bin %d component %d differs",
                                                 w->start, w->module, first, comb));
  }
  checks["assertions"].note(context->errorCount() == 0 && !context->gotError(),
                            format("%d assertion errors", context->errorCount()));

  // report
  int passed = 0, failed = 0;
  bool reads = false;
  for (auto& e : events) reads = reads || e.kind == kRead || e.kind == kReadHeld;
  for (auto& key : check_order) {
    if ((key == "readback" || key == "order") && !reads) continue;
    Check& c = checks[key];
    bool pass = c.failed == 0 && c.compared > 0;
    (pass ? passed : failed)++;
    if (pass)
      printf("PASS %s.%s (%ld compared)\n", name, key.c_str(), c.compared);
    else if (c.compared == 0)
      printf("FAIL %s.%s (nothing compared)\n", name, key.c_str());
    else
      printf("FAIL %s.%s (%ld of %ld differ, first: %s)\n", name, key.c_str(), c.failed, c.compared,
             c.first.c_str());
  }
  printf("%d passed, %d failed\n", passed, failed);
  dut->final();
  return failed ? 1 : 0;
}
