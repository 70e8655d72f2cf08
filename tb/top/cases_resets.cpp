// Top-level reset cases: each reset of the specification's table alone, in mid-traffic.
#include "bench.h"

namespace {

// RESET LEVELS
enum Level { kAll, kMgmt, kCore, kMem, kRx, kTx, kUnlockA, kUnlockB, kUnlockC, kLevels };

const char *const kLevelNames[kLevels] = {"all", "mgmt", "core", "mem", "rx", "tx",
                                          "PLL A unlocked", "PLL B unlocked", "PLL C unlocked"};

const char *const kPortErrors[] = {
    "",
    "rx took a command while in reset",
    "rx took a command while the core was in reset",
    "rx wrote a staging slot while in reset",
    "rx took a register request while in reset",
    "rx took a register request while mgmt was in reset",
    "the core took a command while in reset",
    "mgmt took a register request while in reset",
    "mgmt pushed a register response while in reset",
    "tx took a completion while in reset",
    "tx took a register response while in reset",
    "the core released a credit while in reset",
    "SDRAM controller A took a request while in reset",
    "SDRAM controller B took a request while in reset",
};

struct ResetWatch {
    bool started = false;
    int levels = 0;
    int rises[kLevels] = {};
    int falls[kLevels] = {};
    uint64_t rose_ps[kLevels] = {};
    uint64_t fell_ps[kLevels] = {};
    int unlock = 0;                  // PLLs whose lock the bench drops, bit 0 for A
};

ResetWatch watch;

bool in_reset(Level level) { return (watch.levels >> level) & 1; }

}  // namespace

// DPI
extern "C" {
int bench_pll_unlock() { return watch.unlock; }

// Lock bits arrive as locked and are kept as unlocked, so that every bit is high in reset.
void bench_reset_levels(int levels) {
    levels ^= 7 << kUnlockA;
    uint64_t now = bench->context_->time();
    for (int level = 0; level < kLevels && watch.started; level++) {
        bool was = (watch.levels >> level) & 1, high = (levels >> level) & 1;
        if (was == high) continue;
        if (high) {
            watch.rises[level]++;
            watch.rose_ps[level] = now;
        } else {
            watch.falls[level]++;
            watch.fell_ps[level] = now;
        }
        if (bench->options_.verbose)
            std::printf("%10.3f us  %s reset %s\n", bench->now_us(), kLevelNames[level], high ? "asserted" : "released");
        // The controller initializes the part again after its reset, so the part model
        // starts over as well, once the commands in the pad pipeline have left (four
        // edges, as in the controller's own testbench).
        if (level == kMem && high)
            for (auto &model : bench->sdram_) model.restart_after(4);
    }
    watch.started = true;
    watch.levels = levels;
}

void bench_port_error(int port) {
    bool known = port > 0 && port < int(sizeof kPortErrors / sizeof kPortErrors[0]);
    bench->fail(known ? kPortErrors[port] : "port check " + std::to_string(port));
}
}

namespace {

// OUTCOMES
enum Outcome {
    kKeeps,      // store, link and commands survive
    kStorage,    // storage reset: RESET completions, then STORAGE_RESET and an empty store
    kRestart,    // all reset: the host sees the expander restart and the store is empty
};

struct ResetCase {
    Level level;                                   // the reset that the cause asserts
    Outcome outcome;
    std::vector<Level> also;                       // other resets that the cause may assert
    std::function<bool(Bench &)> start;            // false to try again next step
    std::function<bool(Bench &, uint64_t)> stop;   // ends the cause, given its start time
    bool register_access = false;                  // the first access after the reset is a REG_READ
};

// What a case learns as it runs, read by its later steps.
struct Record {
    uint64_t burst_completed = 0;
    uint64_t started_ps = 0;
    int outstanding_at_start = 0;
    int rises[kLevels] = {};
    int falls_before = 0;
    int first_tag = -1;
    int first_op = -1;
    int first_status = -1;
    uint32_t first_value = 0;
    bool epoch_before_first = false;
    int restart_tag = -1;            // an access sent once the host has seen an expander restart
    int restart_op = -1;
    int restart_status = -1;
    uint64_t epochs_since_reset = 0;
    uint64_t write_failures = 0, reset_completions = 0, not_ready_completions = 0;
    uint64_t retrain_events = 0, epoch_events = 0, storage_resets = 0, restarts = 0, host_retrains = 0;
    int queued_read_tag = -1;
    uint32_t queued_read_value = 0xFFFFFFFF;
    int counter_tag = -1;
    uint32_t counter_value = 0;
    uint64_t writes_since_reset = 0;
};

constexpr uint32_t kScratch = 0x0004, kControl = 0x0005, kWrites = 0x0010;
constexpr uint32_t kScratchValue = 0x5A5A1234;

int last_tag(Bench &b) { return (b.next_tag_ + 255) & 0xFF; }

void reset_case(Bench &b, const ResetCase &config) {
    const char *kinds[] = {"text", "tables", "zeros", "random"};
    auto record = std::make_shared<Record>();

    b.completion_probe_ = [&b, record](int op, int tag, uint32_t status, const std::vector<uint32_t> &words) {
        if (op == kOpEvent) {
            if (status == uint32_t(kEventEpoch) && record->first_tag >= 0 && record->first_status < 0)
                record->epoch_before_first = true;
            if (status == uint32_t(kEventEpoch) && record->started_ps) record->epochs_since_reset++;
            return;
        }
        if (!b.tags_[tag].busy || b.abandoned_[tag]) return;
        int issued = b.tags_[tag].op;
        if (status == kStatusReset) record->reset_completions++;
        if (status == kStatusNotReady) record->not_ready_completions++;
        if (issued == kOpWrite && status != kStatusOk) record->write_failures++;
        if (issued == kOpWrite && record->started_ps) record->writes_since_reset++;
        uint32_t value = words.size() > 1 ? words[1] : 0;
        if (tag == record->first_tag && record->first_status < 0) {
            record->first_op = op;
            record->first_status = int(status);
            record->first_value = value;
        }
        if (tag == record->restart_tag && record->restart_status < 0) {
            record->restart_op = op;
            record->restart_status = int(status);
            record->epoch_before_first = record->epochs_since_reset > 0;
        }
        if (tag == record->queued_read_tag) record->queued_read_value = value;
        if (tag == record->counter_tag) record->counter_value = value;
    };

    b.power_up();

    // Acknowledged data, written and read back before the reset.
    b.write_and_read(100, 8, 3);
    if (config.level == kMgmt) {
        b.add("scratch", [&b] { return b.issue(kOpRegWrite, kScratch, nullptr, kScratchValue); });
        b.wait_idle();
    }

    // Burst of writes to fresh sectors and reads of the acknowledged ones.
    std::vector<std::pair<uint32_t, int>> plan;
    std::vector<Sector> data;
    for (int i = 0; i < 24; i++) {
        bool read = i % 3 == 2;
        plan.push_back({read ? 100 + uint32_t(i / 3) * 3 : 300 + uint32_t(i) * 3, read ? kOpRead : kOpWrite});
        data.push_back(b.corpus_sector(kinds[i % 4], size_t(i) + 40));
    }
    b.add("burst", [&b, record] {
        record->burst_completed = b.completed_;
        return true;
    });
    b.traffic(plan, data);

    // The reset starts once the core is busy with the burst. Before an all reset the host
    // has sent every command, so that every command outstanding is one that the restart ends.
    b.add("reset starts", [&b, record, config] {
        if (b.completed_ < record->burst_completed + 3) return false;
        if (config.outcome == kRestart && b.host_.pending() != 0) return false;
        if (!config.start(b)) return false;
        record->started_ps = b.context_->time();
        record->outstanding_at_start = b.outstanding_;
        for (int level = 0; level < kLevels; level++) record->rises[level] = watch.rises[level];
        record->falls_before = watch.falls[config.level];
        if (config.outcome == kStorage) {
            b.reset_window_ = true;
            for (auto &entry : b.tags_)
                if (entry.busy) entry.after_reset = true;
        }
        std::printf("%10.3f us  reset started with %d commands outstanding\n", b.now_us(), b.outstanding_);
        return true;
    });

    // A register request queued behind the mgmt reset is answered after it, with reset values.
    if (config.level == kMgmt) {
        b.add("queued read", [&b, record] {
            if (!b.issue(kOpRegRead, kScratch)) return false;
            record->queued_read_tag = last_tag(b);
            return true;
        });
    }

    b.add("cause ends", [&b, record, config] { return config.stop(b, record->started_ps); });
    b.add("reset asserted", [record, config] { return watch.rises[config.level] > record->rises[config.level]; });

    // The first access is issued in the time step in which the reset is seen to end. After
    // an all reset the host may still hold credits of the old epoch and send it at once,
    // into a restart that it has not seen yet, and then ends it with an error of its own.
    // A second access, sent once the host has seen the restart, must find the store empty.
    auto first_access = [&b, record, config] {
        bool sent = config.register_access ? b.issue(kOpRegRead, kScratch) : b.issue(kOpRead, 100);
        if (!sent) return false;
        record->first_tag = last_tag(b);
        std::printf("%10.3f us  first access, tag %d\n", b.now_us(), record->first_tag);
        return true;
    };
    b.add("reset ends", [record, config, first_access] {
        if (watch.falls[config.level] <= record->falls_before || in_reset(config.level)) return false;
        return first_access();
    });
    if (config.outcome == kRestart) {
        b.add("restart seen", [&b] { return b.expander_restarts_ >= 1; });
        b.add("access after the restart", [&b, record] {
            if (!b.issue(kOpRead, 100)) return false;
            record->restart_tag = last_tag(b);
            return true;
        });
        b.add("access after the restart done", [record] { return record->restart_status >= 0; });
    }
    if (config.level == kMgmt) {
        b.add("counter read", [&b, record] {
            if (!b.issue(kOpRegRead, kWrites)) return false;
            record->counter_tag = last_tag(b);
            return true;
        });
    }
    b.add("first access done", [&b, record] { return record->first_status >= 0 || b.abandoned_[record->first_tag]; });
    b.wait_idle();

    if (config.outcome == kStorage) {
        b.add("storage reset event", [&b] { return b.storage_resets_ >= 1; });
    }
    if (config.outcome != kKeeps) b.wait_map_ready();

    // Every sector is read back: the kept ones must hold their last acknowledged data,
    // and after a storage or all reset every one must read UNWRITTEN.
    b.add("counts", [&b, record] {
        record->retrain_events = b.retrain_events_;
        record->epoch_events = b.epoch_events_;
        record->storage_resets = b.storage_resets_;
        record->restarts = b.expander_restarts_;
        record->host_retrains = b.host_.retrains();
        return true;
    });
    std::vector<std::pair<uint32_t, int>> reads;
    for (int i = 0; i < 8; i++) reads.push_back({100 + uint32_t(i) * 3, kOpRead});
    for (auto [sector, op] : plan)
        if (op == kOpWrite) reads.push_back({sector, kOpRead});
    b.traffic(reads, std::vector<Sector>(reads.size()));
    b.wait_idle();
    b.write_and_read(700, 4, 51);

    b.add("outcome", [&b, record, config] {
        auto expect = [&b](bool condition, const std::string &message) {
            if (!condition) b.fail(message);
        };
        for (int level = kAll; level <= kTx; level++) {
            bool allowed = level == config.level;
            for (Level other : config.also) allowed = allowed || other == level;
            expect(allowed || watch.rises[level] == record->rises[level],
                   std::string("the ") + kLevelNames[level] + " reset was asserted as well");
        }
        expect(record->outstanding_at_start >= 3, "fewer than three commands outstanding at the reset");
        double length = double(watch.fell_ps[config.level] - watch.rose_ps[config.level]) * 1e-6;
        std::printf("reset asserted %.3f us, released at %.3f us\n", length, double(watch.fell_ps[config.level]) * 1e-6);

        const char *statuses[] = {"OK", "NOT_READY", "RESET", "NO_SPACE", "CRC_ERROR", "BAD_REQUEST", "UNWRITTEN"};
        std::printf("first access op %d status %s value %08x\n", record->first_op,
                    record->first_status >= 0 && record->first_status < 7 ? statuses[record->first_status] : "none",
                    record->first_value);
        std::printf("RESET completions %llu, NOT_READY %llu, failed writes %llu, RETRAIN events %llu, EPOCH events "
                    "%llu, storage resets %llu, expander restarts %llu\n",
                    (unsigned long long)record->reset_completions, (unsigned long long)record->not_ready_completions,
                    (unsigned long long)record->write_failures, (unsigned long long)record->retrain_events,
                    (unsigned long long)record->epoch_events, (unsigned long long)record->storage_resets,
                    (unsigned long long)record->restarts);

        switch (config.outcome) {
        case kKeeps:
            expect(record->write_failures == 0, "a write failed across a reset that keeps the store");
            expect(record->reset_completions == 0 && record->not_ready_completions == 0,
                   "RESET or NOT_READY across a reset that keeps the store");
            expect(record->storage_resets == 0, "STORAGE_RESET event");
            expect(record->restarts == 0, "the expander restarted");
            if (config.register_access) {
                expect(record->first_op == kOpRegResp && record->first_status == int(kStatusOk) &&
                           record->first_value == 0,
                       "SCRATCH after the mgmt reset is not its reset value 0");
                expect(record->queued_read_value == 0, "a register read queued behind the mgmt reset returned " +
                                                           std::to_string(record->queued_read_value));
                expect(record->counter_value <= record->writes_since_reset,
                       "WRITES reads " + std::to_string(record->counter_value) + " after the mgmt reset, but only " +
                           std::to_string(record->writes_since_reset) + " writes completed since");
                expect(record->retrain_events == 0 && record->host_retrains == 0, "the mgmt reset retrained the link");
            } else {
                expect(record->first_op == kOpReadData && record->first_status == int(kStatusOk),
                       "the first READ after the retrain was not served");
                expect(record->retrain_events >= 1, "no RETRAIN event");
            }
            break;
        case kStorage:
            expect(record->storage_resets == 1, "no STORAGE_RESET event");
            expect(record->restarts == 0, "the expander restarted");
            expect(record->reset_completions >= 1, "no command in flight completed with RESET");
            expect(record->first_op == kOpComplete &&
                       (record->first_status == int(kStatusReset) || record->first_status == int(kStatusNotReady)),
                   "the first READ after the storage reset was neither RESET nor NOT_READY");
            break;
        case kRestart:
            expect(record->restarts == 1, "the host did not see the expander restart exactly once");
            std::printf("first access %s, access after the restart op %d status %s\n",
                        b.abandoned_[record->first_tag] ? "ended by the host at the restart" : "completed",
                        record->restart_op,
                        record->restart_status >= 0 && record->restart_status < 7 ? statuses[record->restart_status]
                                                                                  : "none");
            expect(record->epoch_before_first, "no EPOCH event before the first completion after the restart");
            expect(record->restart_op == kOpComplete && record->restart_status == int(kStatusUnwritten),
                   "the READ sent after the restart was not UNWRITTEN");
            expect(record->storage_resets == 0, "STORAGE_RESET event after an all reset");
            expect(b.abandoned_[record->first_tag] ||
                       (record->first_op == kOpComplete && record->first_status == int(kStatusUnwritten)),
                   "the first READ after the all reset was neither ended by the host nor UNWRITTEN");
            break;
        }
        return true;
    });
}

// CAUSES
bool after(Bench &b, uint64_t since, double us) { return b.context_->time() >= since + uint64_t(us * 1e6); }

ResetCase pll_unlock(int pll) {
    ResetCase config;
    config.level = kAll;
    config.outcome = kRestart;
    config.also = {kMgmt, kCore, kMem, kRx, kTx};
    config.start = [pll](Bench &) {
        watch.unlock |= 1 << pll;
        return true;
    };
    config.stop = [pll](Bench &b, uint64_t since) {
        if (!after(b, since, 2.0)) return false;
        watch.unlock &= ~(1 << pll);
        return true;
    };
    return config;
}

ScenarioRegistration rx_case("reset_rx", [](Bench &b) {
    // The forwarded clock stops for 10 us. The clock monitor finds it, and rx is reset at
    // the first edges after the clock returns.
    ResetCase config;
    config.level = kRx;
    config.outcome = kKeeps;
    config.also = {kTx};
    config.start = [](Bench &b) {
        b.host_clock_stopped_ = true;
        return true;
    };
    config.stop = [](Bench &b, uint64_t since) {
        if (!after(b, since, 10.0)) return false;
        b.host_clock_stopped_ = false;
        return true;
    };
    reset_case(b, config);
});

ScenarioRegistration tx_case("reset_tx", [](Bench &b) {
    // The host asks for a retrain, as it does when it loses our transmit lanes.
    ResetCase config;
    config.level = kTx;
    config.outcome = kKeeps;
    config.also = {kRx};
    config.start = [](Bench &b) {
        b.host_.force_retrain();
        return true;
    };
    config.stop = [](Bench &, uint64_t) { return true; };
    reset_case(b, config);
});

ScenarioRegistration mgmt_case("reset_mgmt", [](Bench &b) {
    ResetCase config;
    config.level = kMgmt;
    config.outcome = kKeeps;
    config.register_access = true;
    config.start = [](Bench &b) { return b.issue(kOpRegWrite, kControl, nullptr, 2); };
    config.stop = [](Bench &, uint64_t) { return true; };
    reset_case(b, config);
});

ScenarioRegistration storage_case("reset_storage", [](Bench &b) {
    ResetCase config;
    config.level = kCore;
    config.outcome = kStorage;
    config.start = [](Bench &b) { return b.issue(kOpRegWrite, kControl, nullptr, 1); };
    config.stop = [](Bench &, uint64_t) { return true; };
    reset_case(b, config);
});

ScenarioRegistration board_case("reset_all", [](Bench &b) {
    ResetCase config;
    config.level = kAll;
    config.outcome = kRestart;
    config.also = {kMgmt, kCore, kMem, kRx, kTx};
    config.start = [](Bench &b) {
        b.board_reset_ = true;
        return true;
    };
    config.stop = [](Bench &b, uint64_t since) {
        if (!after(b, since, 1.0)) return false;
        b.board_reset_ = false;
        return true;
    };
    reset_case(b, config);
});

ScenarioRegistration board_clock_case("reset_all_clock_stopped", [](Bench &b) {
    // The forwarded clock stops with the board reset and returns 20 us after its release,
    // so rx leaves the all reset long after every other domain.
    ResetCase config;
    config.level = kAll;
    config.outcome = kRestart;
    config.also = {kMgmt, kCore, kMem, kRx, kTx};
    config.start = [](Bench &b) {
        b.board_reset_ = true;
        b.host_clock_stopped_ = true;
        return true;
    };
    config.stop = [](Bench &b, uint64_t since) {
        if (after(b, since, 1.0)) b.board_reset_ = false;
        if (!after(b, since, 21.0)) return false;
        b.host_clock_stopped_ = false;
        return true;
    };
    reset_case(b, config);
});

ScenarioRegistration pll_a_case("reset_pll_a", [](Bench &b) { reset_case(b, pll_unlock(0)); });
ScenarioRegistration pll_b_case("reset_pll_b", [](Bench &b) { reset_case(b, pll_unlock(1)); });
ScenarioRegistration pll_c_case("reset_pll_c", [](Bench &b) { reset_case(b, pll_unlock(2)); });

}  // namespace
