// Sample path smoke testbench

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "Vsample_path.h"
#include "verilated.h"

namespace {

const int kModules = 8;
const int kCyclesPerSample = 6;
const int kPresentDelay = 3;
const int kOutputLead = 4;

struct Write {
  long cycle, address, data;
};

struct Check {
  long compared = 0, failed = 0, active = 0;
  std::string first;
};

bool word(FILE* in, const char* expected) {
  char text[32];
  return fscanf(in, "%31s", text) == 1 && std::string(text) == expected;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 2) {
    fprintf(stderr, "usage: %s smoke.txt\n", argv[0]);
    return 2;
  }

  // load vectors
  FILE* in = fopen(argv[1], "r");
  long samples = 0, release = 0, origin = 0, count = 0;
  bool ok = in && fscanf(in, " samples %ld release %ld origin %ld writes %ld", &samples, &release, &origin,
                         &count) == 4;
  std::vector<Write> writes(ok ? count : 0);
  for (auto& w : writes) ok = ok && fscanf(in, "%ld %ld %ld", &w.cycle, &w.address, &w.data) == 3;
  ok = ok && word(in, "adc");
  std::vector<int> adc(ok ? samples * kModules : 0);
  for (auto& v : adc) ok = ok && fscanf(in, "%d", &v) == 1;
  ok = ok && word(in, "words");
  std::vector<int> expected(ok ? samples * kModules * 2 : 0);
  for (auto& v : expected) ok = ok && fscanf(in, "%d", &v) == 1;
  if (in) fclose(in);
  if (!ok) {
    fprintf(stderr, "%s: unreadable vector file\n", argv[1]);
    return 2;
  }
  printf("sample_path: %ld samples, %zu table writes\n", samples, writes.size());

  auto context = std::make_unique<VerilatedContext>();
  context->fatalOnError(false);
  auto dut = std::make_unique<Vsample_path>(context.get());
  Check checks[2];
  const char* names[2] = {"carrier", "nuller"};

  // run periods until the last sample has left
  const long cycles = (samples - kOutputLead) * kCyclesPerSample;
  size_t next_write = 0;
  for (long cycle = 0; cycle < cycles; cycle++) {
    const long period = cycle / kCyclesPerSample;
    const int slot = int(cycle % kCyclesPerSample);
    const bool reset = cycle < release;
    const long index = period - kPresentDelay;

    // every unit takes its own copy of reset, sample_valid and hop_position, and each
    // analysis bank its own copy of the samples
    const bool valid = !reset && slot == 5 && index >= origin && index < samples;
    dut->reset = reset ? 0x7F : 0;
    dut->slot = slot;
    dut->outputs_allowed = 1;
    dut->sample_valid = valid ? 0x7F : 0;
    if (valid) {
      uint64_t hop = uint64_t((index - origin) & 255);
      uint64_t hops = 0;
      for (int unit = 0; unit < 7; unit++) hops |= hop << (8 * unit);
      dut->hop_position = hops;
      for (int copy = 0; copy < 2; copy++)
        for (int m = 0; m < kModules; m++) {
          uint32_t code = uint32_t(adc[index * kModules + m]);
          for (int b = 0; b < 14; b++) {
            int bit = 112 * copy + 14 * m + b;
            dut->samples[bit / 32] = (dut->samples[bit / 32] & ~(1u << (bit % 32))) | ((code >> b) & 1u) << (bit % 32);
          }
        }
    }
    dut->table_write_strobe = 0;
    dut->table_read_strobe = 0;
    if (next_write < writes.size() && writes[next_write].cycle == cycle) {
      dut->table_write_strobe = 1;
      dut->table_address = uint32_t(writes[next_write].address);
      dut->table_write_data = uint32_t(writes[next_write].data);
      next_write++;
    }

    dut->clk = 0;
    dut->eval();

    // compare words of sample period + 4 at slot 5
    const long s = period + kOutputLead;
    if (!reset && slot == 5 && s < samples && period > release / kCyclesPerSample) {
      for (int m = 0; m < kModules; m++)
        for (int k = 0; k < 2; k++) {
          uint32_t pair = k == 0 ? dut->carrier_word[m / 2] : dut->nuller_word[m / 2];
          int actual = int16_t(pair >> (16 * (m % 2)));
          int want = expected[(s * 2 + k) * kModules + m];
          Check& c = checks[k];
          c.compared++;
          c.active += want != 0;
          if (actual != want && c.failed++ == 0) {
            char text[120];
            snprintf(text, sizeof text, "sample %ld module %d: %d, expected %d", s, m, actual, want);
            c.first = text;
          }
        }
    }

    dut->clk = 1;
    dut->eval();
    if (cycle % 10000 == 0 && cycle) printf("  cycle %ld\n", cycle);
  }

  // report
  int passed = 0, failed = 0;
  for (int k = 0; k < 2; k++) {
    Check& c = checks[k];
    bool pass = c.failed == 0 && c.active > 0;
    (pass ? passed : failed)++;
    printf("%s sample_path.%s (%ld words compared, %ld not zero%s%s)\n", pass ? "PASS" : "FAIL", names[k],
           c.compared, c.active, c.failed ? ", first: " : "", c.first.c_str());
  }
  bool clean = context->errorCount() == 0;
  (clean ? passed : failed)++;
  printf("%s sample_path.assertions (%d errors)\n", clean ? "PASS" : "FAIL", context->errorCount());
  printf("%d passed, %d failed\n", passed, failed);
  dut->final();
  return failed ? 1 : 0;
}
