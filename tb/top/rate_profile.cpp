// Time-weighted occupancy of the core scheduler's states during a rate case's window.
#include "bench.h"

#include <map>

#ifdef RATE_PROFILE
#include "Vtb_top___024root.h"
#include "rate_states.h"   // made from the enumerations of the scheduler and the storage unit by tools/rate_state_names.py

namespace {

struct Histogram {
    std::map<int, double> time;

    void add(int value, double weight) { time[value] += weight; }

    void print(const char *name, const char *const *names, int count) const {
        double total = 0, mean = 0;
        for (const auto &[value, weight] : time) {
            total += weight;
            mean += value * weight;
        }
        if (total <= 0) return;
        std::printf("profile %s, mean %.2f:", name, mean / total);
        for (const auto &[value, weight] : time) {
            if (weight / total < 0.005) continue;
            if (names && value < count) std::printf(" %s %.1f%%", names[value], 100 * weight / total);
            else std::printf(" %d %.1f%%", value, 100 * weight / total);
        }
        std::printf("\n");
    }
};

struct Profile {
    uint64_t last_ps = 0;
    Histogram storage, buffer[2], waiting, engine_order[2], jobs[2], fills;
};

Profile profile;

}  // namespace

void rate_profile_sample(Bench &bench) {
    auto *root = bench.top_->rootp;
    uint64_t now = bench.context_->time();
    double weight = profile.last_ps ? double(now - profile.last_ps) : 0.0;
    profile.last_ps = now;

    profile.storage.add(root->tb_top__DOT__dut__DOT__core__DOT__sched__DOT__store__DOT__su, weight);
    profile.waiting.add(root->tb_top__DOT__dut__DOT__core__DOT__sched__DOT__cq_count, weight);
    profile.fills.add(__builtin_popcount(root->tb_top__DOT__dut__DOT__core__DOT__sched__DOT__store__DOT__miss_valid), weight);
    for (int e = 0; e < 2; e++) {
        profile.buffer[e].add(root->tb_top__DOT__dut__DOT__core__DOT__sched__DOT__wr_state[e], weight);
        profile.engine_order[e].add(root->tb_top__DOT__dut__DOT__core__DOT__sched__DOT__order_count[e], weight);
        profile.jobs[e].add(root->tb_top__DOT__dut__DOT__core__DOT__sched__DOT__store__DOT__inflight[e], weight);
    }
}

void rate_profile_report() {
    profile.storage.print("storage unit", kStorageStates, kStorageStatesCount);
    profile.buffer[0].print("record buffer 0", kBufferStates, kBufferStatesCount);
    profile.buffer[1].print("record buffer 1", kBufferStates, kBufferStatesCount);
    profile.waiting.print("writes waiting for an engine", nullptr, 0);
    profile.engine_order[0].print("sectors held by engine 0", nullptr, 0);
    profile.engine_order[1].print("sectors held by engine 1", nullptr, 0);
    profile.jobs[0].print("jobs in flight on channel A", nullptr, 0);
    profile.jobs[1].print("jobs in flight on channel B", nullptr, 0);
    profile.fills.print("map fills out", nullptr, 0);
    std::fflush(stdout);
}

#else

void rate_profile_sample(Bench &) {}
void rate_profile_report() {}

#endif
