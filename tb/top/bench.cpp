#include "bench.h"

Bench *bench = nullptr;

std::map<std::string, Scenario> &scenarios() {
    static std::map<std::string, Scenario> table;
    return table;
}

void Bench::power_up() {
    add("board reset", [this] {
        if (context_->time() > 2000000) board_reset_ = false;
        return !board_reset_;
    });
    wait_link_up();
    wait_map_ready();
}

// Writes every corpus kind over a range of sectors and reads each one back.
void Bench::write_and_read(uint32_t first, int count, size_t variant) {
    std::vector<std::pair<uint32_t, int>> plan, reads;
    std::vector<Sector> data;
    const char *kinds[] = {"text", "tables", "zeros", "random"};
    for (int i = 0; i < count; i++) {
        uint32_t sector = first + uint32_t(i) * 3;
        plan.push_back({sector, kOpWrite});
        data.push_back(corpus_sector(kinds[i % 4], size_t(i) + variant));
        reads.push_back({sector, kOpRead});
    }
    traffic(plan, data);
    wait_idle();
    traffic(reads, std::vector<Sector>(reads.size()));
    wait_idle();
}

void Bench::build_scenario() {
    const char *kinds[] = {"text", "tables", "zeros", "random"};
    power_up();

    if (options_.test == "basic") {
        // Every corpus kind is written, read back and checked against the model's records.
        write_and_read(1, 4 * options_.sectors, 0);

        // Same-sector interleavings, in one burst so that they meet in the hazard table.
        std::vector<std::pair<uint32_t, int>> mixed;
        std::vector<Sector> mixed_data;
        int ops[] = {kOpWrite, kOpRead, kOpWrite, kOpTrim, kOpRead, kOpWrite, kOpWrite, kOpRead};
        for (int i = 0; i < 16; i++) {
            mixed.push_back({1000 + uint32_t(i % 2), ops[i % 8]});
            mixed_data.push_back(corpus_sector(kinds[i % 4], size_t(i + 7)));
        }
        traffic(mixed, mixed_data);
        wait_idle();

        // Idle reads on a map-cache hit, one at a time: random, text and tables sectors.
        for (uint32_t sector : {10u, 1u, 4u}) {
            add("idle read", [this, sector] {
                measure_latency_ = true;
                return issue(kOpRead, sector);
            });
            wait_idle();
        }
        add("latency off", [this] {
            measure_latency_ = false;
            return true;
        });

        // Trim, then reads of trimmed and never-written sectors.
        traffic({{1, kOpTrim}, {4, kOpTrim}}, std::vector<Sector>(2));
        wait_idle();
        traffic({{1, kOpRead}, {4, kOpRead}, {4000, kOpRead}}, std::vector<Sector>(3));
        wait_idle();

        // The free-granule register agrees with the last write completion once the core is idle.
        traffic({{2000, kOpWrite}}, {corpus_sector("random", 5)});
        wait_idle();
        add("free granules", [this] { return issue(kOpRegRead, 0x0003); });
        wait_idle();
        add("free granules value", [this] {
            if ((last_register_ & 0xFFFFF) != free_granules_)
                fail("FREE_GRANULES reads " + std::to_string(last_register_ & 0xFFFFF) +
                     ", the last write completion gave " + std::to_string(free_granules_));
            return true;
        });
    } else if (options_.test == "errors") {
        // Single bit errors both ways, at random, while traffic runs.
        add("errors on", [this] {
            background_ = [this] {
                if (context_->time() < next_error_ps_) return;
                next_error_ps_ = context_->time() + 2000000 + rng_() % 6000000;
                if (rng_() % 2) {
                    flip_lane_ = int(rng_() % 8);
                    flip_left_ = 1;
                } else {
                    flip_rx_lane_ = int(rng_() % 8);
                    flip_rx_left_ = 1;
                }
            };
            return true;
        });
        write_and_read(1, 2 * options_.sectors, 3);

        // Lane 7 held low for 120 us on a quiet link shows on no IDLE word, only on frames,
        // so the frame watchdogs must find it. Acknowledged writes must survive the retrain.
        add("lane dies", [this] {
            background_ = nullptr;
            dead_lane_ = 7;
            dead_until_ps_ = context_->time() + 120000000;
            return true;
        });
        std::vector<std::pair<uint32_t, int>> plan;
        std::vector<Sector> data;
        for (int i = 0; i < 16; i++) {
            plan.push_back({2001 + uint32_t(i), kOpWrite});
            data.push_back(corpus_sector(kinds[i % 4], size_t(i + 11)));
        }
        add("lane returns", [this] {
            if (context_->time() < dead_until_ps_) return false;
            dead_lane_ = -1;
            return true;
        });
        traffic(plan, data);
        wait_idle();
        std::vector<std::pair<uint32_t, int>> reads;
        for (auto [sector, op] : plan) reads.push_back({sector, kOpRead});
        traffic(reads, std::vector<Sector>(reads.size()));
        wait_idle();
        add("retrain seen", [this] {
            if (host_.retrains() == 0) fail("no retrain after a dead lane");
            if (host_.link_errors() == 0) fail("no link error counted");
            return true;
        });
    } else if (options_.test == "resets") {
        write_and_read(1, 16, 5);

        // Storage reset in mid-traffic.
        std::vector<std::pair<uint32_t, int>> plan;
        std::vector<Sector> data;
        for (int i = 0; i < 16; i++) {
            plan.push_back({3001 + uint32_t(i), kOpWrite});
            data.push_back(corpus_sector(kinds[i % 4], size_t(i + 21)));
        }
        traffic(plan, data);
        add("storage reset", [this] {
            if (!issue(kOpRegWrite, 0x0005, nullptr, 1)) return false;
            reset_window_ = true;
            for (auto &entry : tags_)
                if (entry.busy) entry.after_reset = true;
            return true;
        });
        wait_idle();
        add("reset event", [this] { return storage_resets_ == 1; });
        wait_map_ready();
        traffic({{1, kOpRead}, {4, kOpRead}, {3001, kOpRead}}, std::vector<Sector>(3));
        wait_idle();
        write_and_read(5001, 8, 9);

        // Management reset in mid-traffic leaves the store alone.
        add("scratch", [this] { return issue(kOpRegWrite, 0x0004, nullptr, 0x5A5A1234); });
        wait_idle();
        plan.clear();
        data.clear();
        for (int i = 0; i < 8; i++) {
            plan.push_back({6001 + uint32_t(i), kOpWrite});
            data.push_back(corpus_sector(kinds[i % 4], size_t(i + 31)));
        }
        traffic(plan, data);
        add("mgmt reset", [this] { return issue(kOpRegWrite, 0x0005, nullptr, 2); });
        wait_idle();
        add("scratch cleared", [this] { return issue(kOpRegRead, 0x0004); });
        wait_idle();
        add("scratch value", [this] {
            if (last_register_ != 0) fail("scratch not cleared by the mgmt reset");
            return true;
        });
        std::vector<std::pair<uint32_t, int>> reads;
        for (auto [sector, op] : plan) reads.push_back({sector, kOpRead});
        traffic(reads, std::vector<Sector>(reads.size()));
        wait_idle();

        // Host restart with commands in flight: no completion of the old epoch may arrive.
        plan.clear();
        data.clear();
        for (int i = 0; i < 12; i++) {
            plan.push_back({7001 + uint32_t(i), kOpWrite});
            data.push_back(corpus_sector(kinds[i % 4], size_t(i + 41)));
        }
        traffic(plan, data);
        add("host restart", [this] {
            host_restart(uint16_t(0x2000 + options_.seed));
            return true;
        });
        wait_link_up();
        add("epoch event", [this] { return epoch_events_ >= 1; });
        write_and_read(8001, 8, 13);
        traffic({{5001, kOpRead}, {5004, kOpRead}}, std::vector<Sector>(2));
        wait_idle();

        // Expander restart by the board reset: the host must see it and the store is empty.
        add("board reset pulse", [this] {
            board_reset_ = true;
            board_reset_until_ps_ = context_->time() + 1000000;
            for (auto &model : sdram_) model.restart();
            return true;
        });
        add("board reset release", [this] {
            if (context_->time() < board_reset_until_ps_) return false;
            board_reset_ = false;
            return true;
        });
        add("restart seen", [this] { return expander_restarts_ >= 1; });
        wait_link_up();
        add("one restart", [this] {
            if (expander_restarts_ != 1) fail("the host saw " + std::to_string(expander_restarts_) + " expander restarts, one expected");
            return true;
        });
        wait_map_ready();
        traffic({{5001, kOpRead}, {8001, kOpRead}}, std::vector<Sector>(2));
        wait_idle();
        write_and_read(4001, 8, 17);
    } else if (auto found = scenarios().find(options_.test); found != scenarios().end()) {
        found->second(*this);
    } else {
        fail("unknown test " + options_.test);
    }
}

int Bench::run() {
    build_scenario();
    uint64_t limit_ps = options_.limit_us * 1000000ull;
    std::printf("test %s seed %u\n", options_.test.c_str(), options_.seed);

    while (!context_->gotFinish() && step_ < steps_.size()) {
        top_->eval();
        if (!top_->eventsPending()) {
            fail("simulation ran out of events");
            break;
        }
        context_->time(top_->nextTimeSlot());
        take_delivered();
        if (background_) background_();
        if (steps_[step_].second()) {
            if (options_.verbose)
                std::printf("%10.3f us  step done: %s\n", now_us(), steps_[step_].first.c_str());
            step_++;
            step_started_ps_ = context_->time();
        }
        if (options_.verbose && context_->time() >= next_status_ps_) {
            next_status_ps_ += 20000000;
            std::printf("%10.3f us  host state %d rx words %llu tx words %llu errors %llu granted %u/%u/%u\n",
                        now_us(), int(host_.state()), (unsigned long long)host_.rx_words(),
                        (unsigned long long)host_.tx_words(), (unsigned long long)host_.link_errors(),
                        host_.granted(0), host_.granted(1), host_.granted(2));
        }
        if (context_->time() > limit_ps) {
            fail("time limit in step '" + steps_[step_].first + "'");
            break;
        }
        if (failures_ > 50) break;
    }
    top_->final();

    // A run that names its initial state must have seen it sampled. The flat netlist shell
    // has no sample, and its runs name none.
    if (!initial_sampled_ && options_.settings.count("initial")) fail("initial state never sampled");
    if (!initial_sampled_) std::printf("initial state %s, not sampled\n", random_initial_ ? "random" : "zero");

    if (!host_.protocol_error.empty()) fail("host link: " + host_.protocol_error);
    for (int channel = 0; channel < 2; channel++) {
        if (sdram_[channel].violations() != 0) {
            fail("SDRAM channel " + std::to_string(channel) + " timing violations " +
                 std::to_string(sdram_[channel].violations()));
            sdram_[channel].report(std::cout);
        }
    }
    if (flash_golden_ || flash_partial_ || flash_busy_) fail("flash model flagged a command");
    for (double latency : latencies_) {
        std::printf("idle read latency %.3f us\n", latency);
        if (latency > 8.0) fail("idle read above 8 us");
    }
    std::printf("issued %llu completed %llu writes %llu reads checked %llu records checked %llu\n",
                (unsigned long long)issued_, (unsigned long long)completed_,
                (unsigned long long)writes_ok_, (unsigned long long)reads_checked_,
                (unsigned long long)records_checked_);
    std::printf("link errors %llu retrains %llu replayed frames %llu replay timeouts %llu naks sent %llu "
                "received %llu free granules %u\n",
                (unsigned long long)host_.link_errors(), (unsigned long long)host_.retrains(),
                (unsigned long long)host_.replays(), (unsigned long long)host_.replay_timeouts(),
                (unsigned long long)host_.naks_sent(), (unsigned long long)host_.naks_received(),
                free_granules_);
    std::printf("restarts handled by the host %d, of them expander restarts %llu, host restarts %llu\n",
                host_.peer_restarts(), (unsigned long long)expander_restarts_, (unsigned long long)host_restarts_);
    if (own_restart_due_) fail("the host never handled the restart of power-up or of its own restart");
    std::printf("simulated %.1f us\n", now_us());
    if (failures_) {
        std::printf("%s: FAILED, %d failures\n", options_.test.c_str(), failures_);
        return 1;
    }
    std::printf("%s: passed\n", options_.test.c_str());
    return 0;
}

// DPI
extern "C" {
int bench_ref_half_ps() { return bench->ref_half_ps(); }
int bench_host_half_ps() { return bench->host_half_ps(); }
int bench_host_word() { return bench->host_word(); }
int bench_lane_skew_ps(int lane) { return bench->lane_skew_ps(lane); }
int bench_lane_fault(int lane) { return bench->lane_fault(lane); }
void bench_host_bits(int bits) { bench->host_bits(bits); }
int bench_rx_sample_ps() { return bench->rx_sample_ps(); }
void bench_sdram_edge(int channel, int control, int address, int dq_in, int dq_driven, int *dq_out,
                      int *dq_drive) {
    bench->sdram_edge(channel, control, address, dq_in, dq_driven, dq_out, dq_drive);
}
int bench_board_reset() { return bench->board_reset(); }
void bench_initial_state(int ones, int bits) { bench->initial_state(ones, bits); }
void bench_flash_status(int golden, int partial, int busy, int programs, int erases) {
    bench->flash_status(golden, partial, busy, programs, erases);
}
}

int main(int argc, char **argv) {
    Options options;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) {
                std::fprintf(stderr, "missing value for %s\n", arg.c_str());
                std::exit(2);
            }
            return argv[++i];
        };
        if (arg == "--test") options.test = value();
        else if (arg == "--seed") options.seed = uint32_t(std::stoul(value()));
        else if (arg == "--sectors") options.sectors = std::stoi(value());
        else if (arg == "--limit-us") options.limit_us = std::stoull(value());
        else if (arg == "--corpus") options.corpus = value();
        else if (arg == "--host-ppm") options.host_ppm = std::stod(value());
        else if (arg == "--verbose") options.verbose = true;
        else if (arg == "--no-skew") options.skew = false;
        else if (arg == "--skew2") options.skew2 = std::stoi(value());
        else if (arg == "--skew5") options.skew5 = std::stoi(value());
        else if (arg == "--set") {
            std::string pair = value();
            size_t equals = pair.find('=');
            if (equals == std::string::npos) {
                std::fprintf(stderr, "--set needs name=value, got %s\n", pair.c_str());
                return 2;
            }
            options.settings[pair.substr(0, equals)] = pair.substr(equals + 1);
        } else if (arg[0] == '+') continue;
        else {
            std::fprintf(stderr, "unknown option %s\n", arg.c_str());
            return 2;
        }
    }
    Bench instance(options);
    instance.context_->commandArgs(argc, argv);
    bench = &instance;
    return instance.run();
}
