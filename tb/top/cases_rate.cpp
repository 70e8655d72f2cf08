// Full-length rate cases: writes and reads offered together at the link's pace.
#include "bench.h"

#include <sys/wait.h>
#include <unistd.h>

#include <algorithm>
#include <array>
#include <deque>
#include <map>
#include <sstream>

// Scheduler occupancy, filled in only by the profile build (make rates-profile)
void rate_profile_sample(Bench &bench);
void rate_profile_report();

// The longest a READ picked inside the window was ready and not picked, in core cycles.
// The specification bounds it at 153 us, and at 86 us when no READ but the owners of
// the fills out was waiting (section Pick order).
static bool read_wait_counting = false;
static int read_wait_worst = 0;

extern "C" void bench_read_wait(int cycles) {
    if (read_wait_counting) read_wait_worst = std::max(read_wait_worst, cycles);
}

namespace {

constexpr double kTargetMBps = 320.0;
constexpr uint32_t kMapRows = 512;   // map granules 0 to 32,767 of a channel sit in rows 0 to 511

struct RateCase {
    std::string name;
    std::string data;                // random or corpus
    uint32_t span;                   // sectors 0 to span - 1 are addressed
    uint32_t stored;                 // sectors stored before the traffic starts
};

const std::vector<RateCase> &rate_cases() {
    static const std::vector<RateCase> table = {
        {"random", "random", 1024, 0},
        {"corpus", "corpus", 1024, 0},
        {"spread", "random", 262144, 16384},
    };
    return table;
}

// SDRAM COMMANDS SEEN AT THE PINS
struct ChannelProbe {
    uint32_t open_row[4] = {};
    uint64_t map_reads = 0;
    uint64_t map_writes = 0;
    uint64_t mode_set_ps = 0;
    uint64_t first_map_write_ps = 0, last_map_write_ps = 0;
    uint64_t first_read_ps = 0;
};

struct Window {
    uint64_t ps = 0;
    uint64_t writes = 0, reads = 0, completed = 0;
    uint64_t edges[2] = {}, words[2] = {}, map_reads[2] = {};
    uint64_t link_errors = 0, naks_sent = 0, naks_received = 0;
};

struct RateState {
    RateCase config;
    ChannelProbe probe[2];
    uint64_t reset_release_ps = 0, map_ready_ps = 0;
    uint64_t warmup_ps = 0, window_ps = 0;
    uint64_t start_ps = 0;
    bool started = false, ended = false;
    Window first, last;
    std::vector<uint32_t> written;
    uint64_t next_sector_kind = 0;
    bool next_is_write = true;
    std::vector<std::pair<int, uint64_t>> in_flight[2];   // writes, reads: tag and issue time
    std::vector<double> latencies_us[2];
    uint64_t samples = 0, samples_idle = 0, next_sample_ps = 0;
    uint64_t next_progress_ps = 0;
    uint64_t link_errors_seen = 0;
    std::string log_dir;
    FILE *trace = nullptr;             // one line a command, only with --set trace=1
    std::deque<int> unsent;            // tags still in the host's own queue, oldest first
    std::map<int, std::array<uint64_t, 4>> traced;   // tag: op, sector, issue and send times
};

uint64_t setting(const Bench &bench, const std::string &name, uint64_t fallback) {
    auto found = bench.options_.settings.find(name);
    return found == bench.options_.settings.end() ? fallback : std::stoull(found->second);
}

std::string setting(const Bench &bench, const std::string &name, const std::string &fallback) {
    auto found = bench.options_.settings.find(name);
    return found == bench.options_.settings.end() ? fallback : found->second;
}

Window snapshot(Bench &bench, const RateState &state) {
    Window window;
    window.ps = bench.context_->time();
    window.writes = bench.writes_ok_;
    window.reads = bench.reads_checked_;
    window.completed = bench.completed_;
    window.link_errors = bench.host_.link_errors();
    window.naks_sent = bench.host_.naks_sent();
    window.naks_received = bench.host_.naks_received();
    for (int channel = 0; channel < 2; channel++) {
        window.edges[channel] = bench.sdram_[channel].edges();
        window.words[channel] = bench.sdram_[channel].read_words() + bench.sdram_[channel].write_words();
        window.map_reads[channel] = state.probe[channel].map_reads;
    }
    return window;
}

void probe_edge(Bench &bench, RateState &state, int channel, const SdramPins &pins) {
    if (pins.cs_n || !pins.cke) return;
    ChannelProbe &probe = state.probe[channel];
    uint64_t now = bench.context_->time();
    int command = (pins.ras_n << 2) | (pins.cas_n << 1) | pins.we_n;
    switch (command) {
    case 0b011:  // ACTIVATE
        probe.open_row[pins.ba & 3] = pins.a;
        break;
    case 0b101:  // READ
        if (probe.open_row[pins.ba & 3] < kMapRows) probe.map_reads++;
        if (!probe.first_read_ps) probe.first_read_ps = now;
        break;
    case 0b100:  // WRITE
        if (probe.open_row[pins.ba & 3] < kMapRows) {
            if (!probe.map_writes) probe.first_map_write_ps = now;
            probe.map_writes++;
            probe.last_map_write_ps = now;
        }
        break;
    case 0b000:  // MODE REGISTER SET
        probe.mode_set_ps = now;
        break;
    default:
        break;
    }
}

// INITIALIZATION
// The map is written by the controllers from the mode register set to the last map write.
void report_initialization(Bench &bench, RateState &state) {
    std::printf("initialization: board reset released %.3f us, map served at the host %.3f us\n",
                state.reset_release_ps * 1e-6, state.map_ready_ps * 1e-6);
    for (int channel = 0; channel < 2; channel++) {
        const ChannelProbe &probe = state.probe[channel];
        double writing_us = double(probe.last_map_write_ps - probe.first_map_write_ps) * 1e-6;
        double cycles = double(probe.last_map_write_ps - probe.first_map_write_ps) / 7500.0;
        std::printf("initialization: channel %d mode set %.3f us, map writes %llu from %.3f to %.3f us, "
                    "%.3f ms, %.2f mem cycles a granule\n",
                    channel, probe.mode_set_ps * 1e-6, (unsigned long long)probe.map_writes,
                    probe.first_map_write_ps * 1e-6, probe.last_map_write_ps * 1e-6, writing_us * 1e-3,
                    cycles / 32768.0);
    }
    std::fflush(stdout);
}

// STORED BEFORE THE TRAFFIC
// Sectors spread over the host space are written straight into the SDRAM models with
// their map entries, so that reads find entries that the map cache has never held.
// Their granules come from the top of each stack's never-used range, which the
// allocator does not reach in one run. Sector 0 is left out because the map-ready
// poll has already cached its entry.
void sdram_poke(Bench &bench, int channel, uint32_t granule, uint32_t word, uint32_t value) {
    uint32_t row = granule >> 6, bank = granule & 3, column = ((granule >> 2) & 15) * 32 + word;
    bench.sdram_[channel].poke((row << 11) | (bank << 9) | column, value);
}

Sector next_write_data(Bench &bench, RateState &state);

void store_sectors(Bench &bench, RateState &state) {
    constexpr uint32_t kFirstRecordGranule = 49152, kStackRecords = 118784;
    uint32_t taken[8] = {};
    int stack = 0;
    std::set<uint32_t> chosen;
    while (chosen.size() < state.config.stored) chosen.insert(1 + bench.rng_() % (state.config.span - 1));

    for (uint32_t sector : chosen) {
        Sector data = next_write_data(bench, state);
        std::vector<uint8_t> record = cmx::compress(data.data());
        unsigned count = cmx::granules_for(record.size());
        uint32_t entry[8] = {uint32_t(2 | (record.size() << 2) | (count << 13))};
        std::vector<std::pair<int, uint32_t>> granules;

        // Granules in the allocator's rotation A0, B0, A1, B1 and so on.
        for (unsigned k = 0; k < count; k++) {
            int channel = stack & 1, bank = stack >> 1;
            uint32_t index = kFirstRecordGranule + bank + 4 * (kStackRecords - 1 - taken[stack]++);
            stack = (stack + 1) % 8;
            uint32_t pointer = (uint32_t(channel) << 19) | index;
            for (int b = 0; b < 20; b++) {
                int position = 32 + 20 * int(k) + b;
                if ((pointer >> b) & 1) entry[position / 32] |= 1u << (position % 32);
            }
            for (uint32_t w = 0; w < 32; w++) {
                uint32_t value = 0;
                for (uint32_t b = 0; b < 4; b++) {
                    size_t at = 128 * k + 4 * w + b;
                    if (at < record.size()) value |= uint32_t(record[at]) << (8 * b);
                }
                sdram_poke(bench, channel, index, w, value);
            }
            granules.push_back({channel, index});
        }

        uint32_t entry_index = sector >> 1;
        for (uint32_t w = 0; w < 8; w++)
            sdram_poke(bench, int(sector & 1), entry_index >> 2, (entry_index & 3) * 8 + w, entry[w]);

        Version version;
        version.written = true;
        version.data = data;
        version.status = int(kStatusOk);
        bench.history_[sector].push_back(version);
        for (const auto &granule : granules) bench.owner_[(uint32_t(granule.first) << 19) | granule.second] = sector;
        bench.owned_by_[sector] = granules;
        state.written.push_back(sector);
    }
    std::printf("%10.3f us  %u sectors stored, %u granules taken from the top of each stack\n", bench.now_us(),
                state.config.stored, taken[0]);
    std::fflush(stdout);
}

// TRAFFIC
Sector next_write_data(Bench &bench, RateState &state) {
    if (state.config.data == "random") {
        Sector data(1024);
        for (size_t i = 0; i < data.size(); i += 4) {
            uint32_t word = bench.rng_();
            for (int b = 0; b < 4; b++) data[i + b] = uint8_t(word >> (8 * b));
        }
        return data;
    }
    static const char *kinds[] = {"text", "tables", "zeros", "random"};
    const char *kind = kinds[state.next_sector_kind++ % 4];
    return bench.corpus_sector(kind, bench.rng_());
}

// COMMAND TRACE
// Times are those of the host: the command entering its own queue, its frame being
// started on the link once a credit is free, and its completion or data frame taken.
void trace_issue(Bench &bench, RateState &state, int op, uint32_t sector) {
    int tag = (bench.next_tag_ - 1) & 0xFF;
    state.traced[tag] = {uint64_t(op), sector, bench.context_->time(), 0};
    state.unsent.push_back(tag);
}

void trace_sent(Bench &bench, RateState &state) {
    while (state.unsent.size() > bench.host_.pending()) {
        state.traced[state.unsent.front()][3] = bench.context_->time();
        state.unsent.pop_front();
    }
}

void trace_done(Bench &bench, RateState &state, int tag, uint64_t now) {
    auto &entry = state.traced[tag];
    std::fprintf(state.trace, "%s %d %llu %.4f %.4f %.4f\n", entry[0] == kOpWrite ? "W" : "R", tag,
                 (unsigned long long)entry[1], entry[2] * 1e-6, entry[3] * 1e-6, now * 1e-6);
}

void take_completions(Bench &bench, RateState &state) {
    uint64_t now = bench.context_->time();
    for (int kind = 0; kind < 2; kind++) {
        auto &list = state.in_flight[kind];
        for (size_t i = 0; i < list.size();) {
            if (bench.tags_[list[i].first].busy) {
                i++;
                continue;
            }
            if (state.started && !state.ended)
                state.latencies_us[kind].push_back(double(now - list[i].second) * 1e-6);
            if (state.trace) trace_done(bench, state, list[i].first, now);
            list[i] = list.back();
            list.pop_back();
        }
    }
}

// Writes and reads alternate, so each is offered at the rate the link and the credits allow.
void offer(Bench &bench, RateState &state) {
    for (;;) {
        if (state.next_is_write) {
            uint32_t sector = uint32_t(bench.rng_() % state.config.span);
            Sector data = next_write_data(bench, state);
            if (!bench.issue(kOpWrite, sector, &data)) return;
            if (state.trace) trace_issue(bench, state, kOpWrite, sector);
            state.written.push_back(sector);
            state.in_flight[0].push_back({(bench.next_tag_ - 1) & 0xFF, bench.context_->time()});
        } else {
            uint32_t sector = state.written[bench.rng_() % state.written.size()];
            if (!bench.issue(kOpRead, sector)) return;
            if (state.trace) trace_issue(bench, state, kOpRead, sector);
            state.in_flight[1].push_back({(bench.next_tag_ - 1) & 0xFF, bench.context_->time()});
        }
        state.next_is_write = !state.next_is_write;
    }
}

bool traffic_step(Bench &bench, RateState &state) {
    uint64_t now = bench.context_->time();
    if (state.trace) trace_sent(bench, state);
    take_completions(bench, state);

    if (!state.start_ps) {
        if (state.config.stored) store_sectors(bench, state);
        state.start_ps = now;
        state.next_sample_ps = now;
        state.next_progress_ps = now;
    }
    if (!state.started && now >= state.start_ps + state.warmup_ps) {
        state.started = true;
        state.first = snapshot(bench, state);
        read_wait_counting = true;
        read_wait_worst = 0;
    }
    if (state.started && !state.ended && now >= state.first.ps + state.window_ps) {
        state.ended = true;
        state.last = snapshot(bench, state);
        read_wait_counting = false;
    }

    // The host's own queue is sampled every 100 ns, to show that it always had work waiting.
    if (state.started && !state.ended && now >= state.next_sample_ps) {
        state.samples++;
        if (bench.host_.pending() == 0) state.samples_idle++;
        state.next_sample_ps += 100000;
    }
    // No error is injected here, so every error the host counts on the expander's frames is shown.
    if (bench.host_.link_errors() != state.link_errors_seen) {
        state.link_errors_seen = bench.host_.link_errors();
        std::printf("%10.3f us  link error at the host, %llu so far, NAKs sent %llu, received %llu\n",
                    bench.now_us(), (unsigned long long)state.link_errors_seen,
                    (unsigned long long)bench.host_.naks_sent(), (unsigned long long)bench.host_.naks_received());
    }
    if (now >= state.next_progress_ps) {
        std::printf("%10.3f us  writes %llu reads %llu outstanding %d free granules %u\n", bench.now_us(),
                    (unsigned long long)bench.writes_ok_, (unsigned long long)bench.reads_checked_,
                    bench.outstanding_, bench.free_granules_);
        std::fflush(stdout);
        state.next_progress_ps += 500000000;
    }

    if (state.started && !state.ended) rate_profile_sample(bench);
    if (state.ended) return true;
    offer(bench, state);
    return false;
}

void report_rates(Bench &bench, RateState &state) {
    const Window &a = state.first, &b = state.last;
    double seconds = double(b.ps - a.ps) * 1e-12;
    double write_rate = double(b.writes - a.writes) * 1024.0 / seconds * 1e-6;
    double read_rate = double(b.reads - a.reads) * 1024.0 / seconds * 1e-6;
    uint64_t lookups = b.completed - a.completed;
    uint64_t map_reads = (b.map_reads[0] - a.map_reads[0]) + (b.map_reads[1] - a.map_reads[1]);
    double hit_rate = lookups ? 1.0 - double(map_reads) / double(lookups) : 0.0;
    double busy[2];
    for (int channel = 0; channel < 2; channel++)
        busy[channel] = double(b.words[channel] - a.words[channel]) / double(b.edges[channel] - a.edges[channel]);
    double worst[2] = {}, mean[2] = {};
    for (int kind = 0; kind < 2; kind++) {
        for (double latency : state.latencies_us[kind]) {
            worst[kind] = std::max(worst[kind], latency);
            mean[kind] += latency;
        }
        if (!state.latencies_us[kind].empty()) mean[kind] /= double(state.latencies_us[kind].size());
    }

    std::printf("rate %s: window %.3f to %.3f us, %llu writes, %llu reads\n", state.config.name.c_str(),
                a.ps * 1e-6, b.ps * 1e-6, (unsigned long long)(b.writes - a.writes),
                (unsigned long long)(b.reads - a.reads));
    std::printf("rate %s: write %.1f MB/s, read %.1f MB/s\n", state.config.name.c_str(), write_rate, read_rate);
    std::printf("rate %s: SDRAM data bus busy A %.1f%%, B %.1f%%\n", state.config.name.c_str(), 100 * busy[0],
                100 * busy[1]);
    std::printf("rate %s: map cache hit rate %.1f%% (%llu map reads for %llu commands)\n",
                state.config.name.c_str(), 100 * hit_rate, (unsigned long long)map_reads,
                (unsigned long long)lookups);
    std::printf("rate %s: read latency mean %.2f us, worst %.2f us over %zu reads\n", state.config.name.c_str(),
                mean[1], worst[1], state.latencies_us[1].size());
    std::printf("rate %s: write latency mean %.2f us, worst %.2f us over %zu writes\n", state.config.name.c_str(),
                mean[0], worst[0], state.latencies_us[0].size());
    std::printf("rate %s: READ ready and not picked at most %.2f us (%d core cycles), bound 153 us\n",
                state.config.name.c_str(), read_wait_worst / 90.0, read_wait_worst);
    std::printf("rate %s: link errors at the host %llu, NAKs sent %llu, received %llu\n", state.config.name.c_str(),
                (unsigned long long)(b.link_errors - a.link_errors), (unsigned long long)(b.naks_sent - a.naks_sent),
                (unsigned long long)(b.naks_received - a.naks_received));
    std::printf("rate %s: host queue empty in %.2f%% of samples\n", state.config.name.c_str(),
                state.samples ? 100.0 * double(state.samples_idle) / double(state.samples) : 100.0);
    rate_profile_report();
    std::fflush(stdout);

    // No error is injected, so any link error, NAK, replay time-out or retrain is a fault.
    const HostLink &host = bench.host_;
    if (host.link_errors() || host.naks_sent() || host.naks_received() || host.replay_timeouts() || host.retrains())
        bench.fail("link errors " + std::to_string(host.link_errors()) + ", NAKs sent " +
                   std::to_string(host.naks_sent()) + " and received " + std::to_string(host.naks_received()) +
                   ", replay time-outs " + std::to_string(host.replay_timeouts()) + ", retrains " +
                   std::to_string(host.retrains()) + " since power-up, with no error injected");
    if (write_rate < kTargetMBps)
        bench.fail("write rate " + std::to_string(write_rate) + " MB/s below 320");
    if (read_rate < kTargetMBps)
        bench.fail("read rate " + std::to_string(read_rate) + " MB/s below 320");
    if (state.latencies_us[1].empty()) bench.fail("no read completed in the window");
}

// FORK AFTER INITIALIZATION
// Each case runs in a child process forked once the map is ready, so that the 8 ms of
// initialization is simulated once. The parent runs no case itself, waits for every
// child and fails if any child failed.
bool split_cases(Bench &bench, RateState &state, const std::vector<RateCase> &cases) {
    // Verilator's thread pool is taken down before the fork and built again in each
    // child, because a child that inherits it hangs in its destructor.
    std::fflush(stdout);
    bench.top_->prepareClone();
    std::vector<std::pair<pid_t, std::string>> children;
    for (size_t i = 0; i < cases.size(); i++) {
        pid_t pid = fork();
        if (pid < 0) {
            bench.fail("fork failed");
            return true;
        }
        if (pid == 0) {
            bench.top_->atClone();
            std::string path = state.log_dir + "/rate-" + cases[i].name + ".log";
            if (!std::freopen(path.c_str(), "w", stdout)) std::_Exit(3);
            state.config = cases[i];
            bench.rng_.seed(bench.options_.seed * 1000 + uint32_t(i));
            std::printf("test rates case %s seed %u\n", cases[i].name.c_str(), bench.options_.seed);
            if (setting(bench, "trace", uint64_t(0))) {
                std::string trace_path = state.log_dir + "/rate-" + cases[i].name + "-commands.txt";
                state.trace = std::fopen(trace_path.c_str(), "w");
                if (!state.trace) std::_Exit(3);
            }
            report_initialization(bench, state);
            return true;
        }
        children.push_back({pid, cases[i].name});
    }
    int failed = 0;
    for (auto &[pid, name] : children) {
        int status = 0;
        waitpid(pid, &status, 0);
        bool passed = WIFEXITED(status) && WEXITSTATUS(status) == 0;
        std::printf("case %s: %s (log %s/rate-%s.log)\n", name.c_str(), passed ? "passed" : "FAILED",
                    state.log_dir.c_str(), name.c_str());
        if (!passed) failed++;
    }
    std::printf("rates: %s\n", failed ? "FAILED" : "passed");
    std::fflush(stdout);
    std::_Exit(failed ? 1 : 0);
}

std::vector<RateCase> chosen_cases(Bench &bench) {
    std::vector<RateCase> cases;
    std::stringstream list(setting(bench, "cases", std::string("random,corpus,spread")));
    std::string name;
    while (std::getline(list, name, ',')) {
        bool found = false;
        for (const auto &config : rate_cases())
            if (config.name == name) {
                cases.push_back(config);
                found = true;
            }
        if (!found) bench.fail("unknown rate case " + name);
    }
    if (cases.empty()) bench.fail("no rate case chosen");
    return cases;
}

void rates(Bench &bench) {
    auto state = std::make_shared<RateState>();
    state->warmup_ps = setting(bench, "warmup_us", 200) * 1000000ull;
    state->window_ps = setting(bench, "window_us", 10000) * 1000000ull;
    state->log_dir = setting(bench, "logs", std::string("."));
    std::vector<RateCase> cases = chosen_cases(bench);
    if (cases.empty()) return;

    Bench *pointer = &bench;
    bench.sdram_probe_ = [pointer, state](int channel, const SdramPins &pins) {
        probe_edge(*pointer, *state, channel, pins);
    };

    bench.steps_.clear();
    bench.add("board reset", [pointer, state] {
        if (pointer->context_->time() > 2000000) pointer->board_reset_ = false;
        if (pointer->board_reset_) return false;
        state->reset_release_ps = pointer->context_->time();
        return true;
    });
    bench.wait_link_up();
    bench.wait_map_ready();
    bench.add("map ready", [pointer, state, cases] {
        state->map_ready_ps = pointer->context_->time();
        return split_cases(*pointer, *state, cases);
    });
    bench.add("traffic", [pointer, state] { return traffic_step(*pointer, *state); });
    bench.wait_idle();
    bench.add("report", [pointer, state] {
        report_rates(*pointer, *state);
        if (state->trace) std::fclose(state->trace);
        return true;
    });
}

ScenarioRegistration registration("rates", rates);

}  // namespace
