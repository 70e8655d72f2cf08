#pragma once

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <iostream>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "cmx_model.h"
#include "host_link.h"
#include "sdram_model.h"
#include "svdpi.h"
#include "verilated.h"

constexpr uint32_t kStatusOk = 0, kStatusNotReady = 1, kStatusReset = 2, kStatusNoSpace = 3,
                   kStatusCrcError = 4, kStatusBadRequest = 5, kStatusUnwritten = 6;
constexpr int kOpWrite = 1, kOpRead = 2, kOpTrim = 3, kOpRegRead = 4, kOpRegWrite = 5;
constexpr int kOpComplete = 8, kOpReadData = 9, kOpRegResp = 10, kOpEvent = 11;
constexpr int kEventStorageReset = 1, kEventEpoch = 2, kEventRetrain = 3;

using Sector = std::vector<uint8_t>;

struct Version {
    bool written = false;            // false: unwritten or trimmed
    Sector data;
    int status = -1;                 // -1 pending, else completion status
};

struct Outstanding {
    bool busy = false;
    int op = 0;
    uint32_t sector = 0;
    size_t version = 0;
    uint64_t issued_ps = 0;
    bool after_reset = false;        // issued around a storage reset: RESET or NOT_READY allowed
};

struct Options {
    std::string test = "basic";
    uint32_t seed = 1;
    double host_ppm = 150.0;
    double drift_ppm = 100.0;
    int sectors = 64;                // sectors of each corpus kind written
    uint64_t limit_us = 20000;
    std::string corpus = "tests/cases/corpus";
    bool verbose = false;
    bool skew = true;
    int skew2 = 2500, skew5 = 5000;
    std::map<std::string, std::string> settings;   // --set name=value, read by a case
};

class Bench;
extern Bench *bench;

// Cases kept in their own files register here, by the name given to --test.
using Scenario = std::function<void(Bench &)>;
std::map<std::string, Scenario> &scenarios();

struct ScenarioRegistration {
    ScenarioRegistration(const std::string &name, Scenario scenario) {
        scenarios()[name] = std::move(scenario);
    }
};

class Bench {
public:
    explicit Bench(const Options &options)
        : options_(options), rng_(options.seed), host_(uint16_t(0x4000 + options.seed)) {
        context_ = std::make_unique<VerilatedContext>();
        // Registers and memories start at zero; --set initial=random starts them random.
        auto initial = options.settings.find("initial");
        random_initial_ = initial != options.settings.end() && initial->second == "random";
        if (initial != options.settings.end() && !random_initial_ && initial->second != "zero") {
            std::fprintf(stderr, "--set initial takes random or zero, got %s\n", initial->second.c_str());
            std::exit(2);
        }
        context_->randReset(random_initial_ ? 2 : 0);
        context_->randSeed(int(options.seed));
        top_ = std::make_unique<Vtb_top>(context_.get());
        for (auto &lane : skew_ps_) lane = 0;
        // Lanes 2 and 5 arrive a bit and a half and three bits late, within the deskew range.
        skew_ps_[2] = options.skew ? options.skew2 : 0;
        skew_ps_[5] = options.skew ? options.skew5 : 0;
        host_.on_peer_restart = [this] { peer_restarted(); };
        load_corpus();
    }

    // CLOCKS
    int ref_half_ps() { return 20000; }

    int host_half_ps() {
        if (host_clock_stopped_) return 0;
        double t = double(context_->time()) * 1e-12;
        double ppm = options_.host_ppm + options_.drift_ppm * std::sin(2 * M_PI * t / 200e-6);
        host_phase_ps_ += 1666.6667 * (1.0 + ppm * 1e-6);
        int delay = int(host_phase_ps_);
        host_phase_ps_ -= delay;
        return delay;
    }

    int rx_sample_ps() { return 830; }
    int lane_skew_ps(int lane) { return skew_ps_[lane]; }

    int lane_fault(int lane) {
        if (dead_lane_ == lane) return 1;
        if (flip_left_ > 0 && flip_lane_ == lane) {
            flip_left_--;
            return 2;
        }
        return 0;
    }

    int host_word() { return int(host_.next_word()); }

    void host_bits(int bits) {
        if (flip_rx_left_ > 0) {
            flip_rx_left_--;
            bits ^= 1 << flip_rx_lane_;
        }
        host_.take_bits(uint8_t(bits));
    }

    int board_reset() { return board_reset_ ? 1 : 0; }

    // SDRAM
    void sdram_edge(int channel, int control, int address, int dq_in, int dq_driven, int *dq_out,
                    int *dq_drive) {
        SdramPins pins;
        pins.we_n = (control >> 1) & 1;
        pins.cas_n = (control >> 2) & 1;
        pins.ras_n = (control >> 3) & 1;
        pins.cs_n = (control >> 4) & 1;
        pins.cke = (control >> 5) & 1;
        pins.a = uint16_t(address & 0x1FFF);
        pins.ba = uint8_t((address >> 13) & 3);
        pins.dqm = uint8_t((address >> 15) & 0xF);
        pins.dq = uint32_t(dq_in);
        pins.dq_drive = uint32_t(dq_driven);
        sdram_[channel].clock_edge(pins);
        if (sdram_probe_) sdram_probe_(channel, pins);
        *dq_out = int(sdram_[channel].dq_value());
        *dq_drive = sdram_[channel].dq_drive() ? 1 : 0;
    }

    void flash_status(int golden, int partial, int busy, int programs, int erases) {
        flash_golden_ = golden;
        flash_partial_ = partial;
        flash_busy_ = busy;
        (void)programs;
        (void)erases;
    }

    // RUN
    int run();

    // CORPUS
    void load_corpus() {
        for (const char *kind : {"text", "tables", "zeros", "random"}) {
            std::vector<uint8_t> bytes;
            std::string path = options_.corpus + "/" + kind + ".bin";
            if (!cmx::read_file(path, bytes) || bytes.size() < 1024) {
                fail("corpus file " + path + " missing or short");
                continue;
            }
            auto &list = corpus_[kind];
            for (size_t offset = 0; offset + 1024 <= bytes.size(); offset += 1024)
                list.emplace_back(bytes.begin() + offset, bytes.begin() + offset + 1024);
        }
    }

    const Sector &corpus_sector(const std::string &kind, size_t index) {
        auto &list = corpus_[kind];
        return list[index % list.size()];
    }

    // INITIAL STATE
    // The shell reports a sample of registers and FIFO words before the first clock edge.
    // With random values every sample has some bits set, and with zero values none.
    void initial_state(int ones, int bits) {
        initial_sampled_ = true;
        std::printf("initial state %s: %d of %d sampled bits set\n", random_initial_ ? "random" : "zero", ones, bits);
        if (random_initial_ && ones == 0) fail("initial state is not random");
        if (!random_initial_ && ones != 0) fail("initial state is not zero");
    }

    // FAILURES
    void fail(const std::string &message) {
        if (failures_ < 20) std::printf("FAIL %.3f us: %s\n", now_us(), message.c_str());
        failures_++;
    }

    double now_us() const { return double(context_->time()) * 1e-6; }

    // HOST COMMANDS
    int free_tag() {
        for (int i = 0; i < 256; i++) {
            int tag = (next_tag_ + i) & 0xFF;
            if (!tags_[tag].busy && !abandoned_[tag]) {
                next_tag_ = tag + 1;
                return tag;
            }
        }
        return -1;
    }

    bool issue(int op, uint32_t sector, const Sector *data = nullptr, uint32_t value = 0) {
        int tag = free_tag();
        if (tag < 0) return false;
        HostLink::Transaction transaction;
        uint32_t header = (uint32_t(op) << 28) | (uint32_t(tag) << 20);
        if (op == kOpRegRead || op == kOpRegWrite) header |= sector & 0xFFFF;
        else header |= sector & 0x3FFFF;
        transaction.words.push_back(header);
        if (op == kOpWrite) {
            for (int w = 0; w < 256; w++) {
                uint32_t word = 0;
                for (int b = 0; b < 4; b++) word |= uint32_t((*data)[4 * w + b]) << (8 * b);
                transaction.words.push_back(word);
            }
            transaction.needs_slot = true;
        }
        if (op == kOpRegWrite) transaction.words.push_back(value);
        transaction.credit_class = (op == kOpRegRead || op == kOpRegWrite) ? HostLink::REGISTERS
                                                                            : HostLink::COMMANDS;
        if (host_.pending() >= 8) return false;

        Outstanding &entry = tags_[tag];
        entry = Outstanding();
        entry.busy = true;
        entry.op = op;
        entry.sector = sector;
        entry.issued_ps = context_->time();
        entry.after_reset = reset_window_;
        if (op == kOpWrite || op == kOpTrim) {
            Version version;
            version.written = op == kOpWrite;
            if (data) version.data = *data;
            history_[sector].push_back(version);
        }
        if (op == kOpWrite || op == kOpRead || op == kOpTrim) {
            auto &versions = history_[sector];
            if (versions.empty()) versions.push_back(Version{false, {}, int(kStatusOk)});
            entry.version = versions.size() - 1;
        }
        host_.send(transaction);
        outstanding_++;
        issued_++;
        return true;
    }

    // COMPLETIONS
    void take_delivered() {
        while (!host_.delivered.empty()) {
            auto frame = std::move(host_.delivered.front());
            host_.delivered.pop_front();
            complete(frame.words);
        }
    }

    void complete(const std::vector<uint32_t> &words) {
        if (words.empty()) return fail("empty DATA frame");
        uint32_t header = words[0];
        int op = header >> 28;
        int tag = (header >> 20) & 0xFF;
        uint32_t status = (header >> 16) & 0xF;
        if (completion_probe_) completion_probe_(op, tag, status, words);

        if (op == kOpEvent) {
            int code = int(status);
            if (code == kEventStorageReset) storage_reset_seen();
            else if (code == kEventEpoch) epoch_events_++;
            else if (code == kEventRetrain) retrain_events_++;
            else fail("unknown event " + std::to_string(code));
            return;
        }

        Outstanding &entry = tags_[tag];
        if (abandoned_[tag]) return fail("completion of tag " + std::to_string(tag) + " from before the host restart");
        if (!entry.busy) return fail("completion of tag " + std::to_string(tag) + " not outstanding");
        entry.busy = false;
        outstanding_--;
        completed_++;
        last_completion_ps_ = context_->time();

        if (op == kOpRegResp) {
            if (entry.op != kOpRegRead && entry.op != kOpRegWrite)
                return fail("register response to a sector command");
            last_register_ = words.size() > 1 ? words[1] : 0;
            last_register_status_ = int(status);
            return;
        }

        bool reset_ok = entry.after_reset && (status == kStatusReset || status == kStatusNotReady);
        if (status == kStatusNotReady) not_ready_++;

        if (entry.op == kOpWrite || entry.op == kOpTrim) {
            if (op != kOpComplete) return fail("write or trim completed by a data frame");
            auto &version = history_[entry.sector][entry.version];
            version.status = int(status);
            if (status == kStatusOk) {
                if (entry.op == kOpWrite) writes_ok_++;
                if (entry.op == kOpWrite && words.size() > 1) free_granules_ = words[1] & 0xFFFFF;
                check_after_commit(entry.sector);
            } else if (status == kStatusNoSpace) {
                no_space_++;
            } else if (!reset_ok && status != kStatusNotReady) {
                fail("write/trim of sector " + std::to_string(entry.sector) + " status " +
                     std::to_string(status));
            }
            return;
        }

        if (entry.op != kOpRead) return fail("completion for unexpected opcode");
        last_read_status_ = int(status);
        if (uncertain_.count(entry.sector)) return;
        if (status == kStatusNotReady || (reset_ok && status == kStatusReset)) return;
        if (context_->time() - entry.issued_ps > 0 && measure_latency_) {
            latencies_.push_back(double(context_->time() - entry.issued_ps) * 1e-6);
        }
        std::vector<const Version *> candidates;
        auto &versions = history_[entry.sector];
        for (size_t v = entry.version + 1; v-- > 0;) {
            const Version &version = versions[v];
            if (version.status == -1 || version.status == int(kStatusOk)) candidates.push_back(&version);
            if (version.status == int(kStatusOk)) break;
        }
        bool matched = false;
        for (const Version *version : candidates) {
            if (!version->written) {
                matched = matched || (op == kOpComplete && status == kStatusUnwritten);
            } else if (op == kOpReadData && status == kStatusOk && words.size() == 257) {
                bool equal = true;
                for (int w = 0; w < 256 && equal; w++) {
                    uint32_t expect = 0;
                    for (int b = 0; b < 4; b++) expect |= uint32_t(version->data[4 * w + b]) << (8 * b);
                    equal = words[1 + w] == expect;
                }
                matched = matched || equal;
            }
        }
        reads_checked_++;
        if (!matched) {
            char detail[160];
            uint32_t expect = 0;
            if (!candidates.empty() && candidates[0]->written)
                for (int b = 0; b < 4; b++) expect |= uint32_t(candidates[0]->data[b]) << (8 * b);
            std::snprintf(detail, sizeof detail, " first word %08x, expected %08x of %zu candidates, tag %d",
                          words.size() > 1 ? words[1] : 0, expect, candidates.size(), tag);
            fail("read of sector " + std::to_string(entry.sector) + " got op " + std::to_string(op) +
                 " status " + std::to_string(status) + " words " + std::to_string(words.size()) + detail);
        }
    }

    // RECORD CHECK
    // After a write commits, its record is read straight out of the SDRAM models through
    // the map entry and compared with the model's record byte for byte.
    bool sdram_word(int channel, uint32_t granule, uint32_t word, uint32_t &value) {
        uint32_t row = granule >> 6, bank = granule & 3, column = ((granule >> 2) & 15) * 32 + word;
        return sdram_[channel].peek((row << 11) | (bank << 9) | column, value);
    }

    void check_after_commit(uint32_t sector) {
        // The commit freed the sector's previous record, even where the new one goes unchecked.
        release_granules(sector);
        if (uncertain_.count(sector)) return;
        for (const auto &entry : tags_)
            if (entry.busy && entry.sector == sector && entry.op != kOpRead) return;
        const auto &versions = history_[sector];
        const Version *last = nullptr;
        for (const auto &version : versions)
            if (version.status == int(kStatusOk)) last = &version;
        if (!last) return;

        int channel = sector & 1;
        uint32_t entry_index = sector >> 1;
        uint32_t granule = entry_index >> 2;
        uint32_t map[8];
        for (int w = 0; w < 8; w++) {
            if (!sdram_word(channel, granule, (entry_index & 3) * 8 + w, map[w]))
                return fail("map entry of sector " + std::to_string(sector) + " not in SDRAM");
        }
        int state = map[0] & 3;
        unsigned length = (map[0] >> 2) & 0x7FF;
        unsigned count = (map[0] >> 13) & 0xF;

        if (!last->written) {
            if (state != 0) fail("trimmed sector " + std::to_string(sector) + " map state " + std::to_string(state));
            return;
        }
        if (cmx::is_zero(last->data.data())) {
            if (state != 1) fail("zero sector " + std::to_string(sector) + " map state " + std::to_string(state));
            return;
        }
        if (state != 2) return fail("sector " + std::to_string(sector) + " map state " + std::to_string(state));

        std::vector<uint8_t> expect = cmx::compress(last->data.data());
        if (length != expect.size() || count != cmx::granules_for(expect.size()))
            return fail("sector " + std::to_string(sector) + " record length " + std::to_string(length) +
                        " expected " + std::to_string(expect.size()));

        std::vector<std::pair<int, uint32_t>> granules;
        std::vector<uint8_t> record;
        for (unsigned k = 0; k < count; k++) {
            uint32_t bits = 0;
            for (int b = 0; b < 20; b++) {
                int position = 32 + 20 * int(k) + b;
                bits |= ((map[position / 32] >> (position % 32)) & 1u) << b;
            }
            int granule_channel = bits >> 19;
            uint32_t index = bits & 0x7FFFF;
            if (index < 49152) fail("record granule below the record region");
            granules.push_back({granule_channel, index});
            for (uint32_t w = 0; w < 32 && record.size() < length; w++) {
                uint32_t value = 0;
                if (!sdram_word(granule_channel, index, w, value)) fail("record word never written");
                for (int b = 0; b < 4 && record.size() < length; b++) record.push_back(uint8_t(value >> (8 * b)));
            }
        }
        if (record != expect) {
            size_t at = 0;
            while (at < record.size() && record[at] == expect[at]) at++;
            return fail("sector " + std::to_string(sector) + " record differs from the model at byte " +
                        std::to_string(at));
        }
        records_checked_++;

        // no_double_allocation
        for (const auto &granule : granules) {
            uint32_t key = (uint32_t(granule.first) << 19) | granule.second;
            auto found = owner_.find(key);
            if (found != owner_.end() && found->second != sector)
                fail("granule " + std::to_string(key) + " owned by sectors " + std::to_string(found->second) +
                     " and " + std::to_string(sector));
            owner_[key] = sector;
        }
        owned_by_[sector] = granules;
    }

    void release_granules(uint32_t sector) {
        auto found = owned_by_.find(sector);
        if (found == owned_by_.end()) return;
        for (const auto &granule : found->second) owner_.erase((uint32_t(granule.first) << 19) | granule.second);
        owned_by_.erase(found);
    }

    // RESETS
    void storage_reset_seen() {
        storage_resets_++;
        history_.clear();
        owner_.clear();
        owned_by_.clear();
        for (auto &entry : tags_)
            if (entry.busy) entry.after_reset = true;
        reset_window_ = false;
    }

    // The host sees a restart of its peer at power-up and again after its own restart,
    // because it forgets the peer's epoch. Every other one is a restart of the expander.
    // Each restart must be handled exactly once, so a second one before the link is up
    // again fails unless the host restarted in between.
    void peer_restarted() {
        if (options_.verbose) std::printf("%10.3f us  host sees peer restart %d\n", now_us(), host_.peer_restarts());
        if (restart_handled_ && host_.link_ups() == restart_link_ups_)
            fail("the host handled restart " + std::to_string(host_.peer_restarts()) +
                 " before the link was up after the one before, one is expected for each restart");
        restart_handled_ = true;
        restart_link_ups_ = host_.link_ups();
        if (own_restart_due_) {
            own_restart_due_ = false;
            return;
        }
        expander_restarts_++;

        // Commands still in the host's send queue never reached the expander, so they stay
        // outstanding against the emptied store. Every other one is abandoned.
        std::vector<std::pair<int, Version>> queued;
        for (int tag = 0; tag < 256; tag++) {
            Outstanding &entry = tags_[tag];
            if (!entry.busy) continue;
            if (host_.queued(tag)) {
                bool sector_op = entry.op == kOpWrite || entry.op == kOpRead || entry.op == kOpTrim;
                queued.push_back({tag, sector_op ? history_[entry.sector][entry.version] : Version()});
                continue;
            }
            abandoned_[tag] = true;
            entry.busy = false;
            outstanding_--;
        }
        history_.clear();
        owner_.clear();
        owned_by_.clear();
        uncertain_.clear();
        for (auto &[tag, version] : queued) {
            Outstanding &entry = tags_[tag];
            if (entry.op != kOpWrite && entry.op != kOpRead && entry.op != kOpTrim) continue;
            auto &versions = history_[entry.sector];
            if (versions.empty()) versions.push_back(Version{false, {}, int(kStatusOk)});
            if (entry.op != kOpRead) versions.push_back(version);
            entry.version = versions.size() - 1;
        }
    }

    // The host forgets its commands in flight. Their writes may or may not have reached
    // the store, so those sectors are no longer checked.
    void host_restart(uint16_t epoch) {
        for (int tag = 0; tag < 256; tag++) {
            if (!tags_[tag].busy) continue;
            abandoned_[tag] = true;
            if (tags_[tag].op == kOpWrite || tags_[tag].op == kOpTrim) uncertain_.insert(tags_[tag].sector);
            tags_[tag].busy = false;
        }
        outstanding_ = 0;
        host_restarts_++;
        own_restart_due_ = true;
        restart_handled_ = false;
        host_.restart(epoch);
    }

    // SCENARIO STEPS
    std::function<void()> background_;
    std::function<void(int, int, uint32_t, const std::vector<uint32_t> &)> completion_probe_;   // op, tag, status, frame
    bool abandoned_[256] = {};
    std::set<uint32_t> uncertain_;

    using Step = std::function<bool()>;
    std::vector<std::pair<std::string, Step>> steps_;
    size_t step_ = 0;
    uint64_t step_started_ps_ = 0;
    uint64_t next_status_ps_ = 0;

    void add(const std::string &name, Step step) { steps_.push_back({name, std::move(step)}); }

    void wait_link_up() {
        add("link up", [this] { return host_.up() && host_.granted(HostLink::COMMANDS) != 0; });
    }

    void wait_map_ready() {
        add("map ready", [this] {
            if (outstanding_ != 0) return false;
            if (last_read_status_ >= 0 && last_read_status_ != int(kStatusNotReady)) return true;
            issue(kOpRead, 0);
            return false;
        });
    }

    void wait_idle() {
        add("all complete", [this] { return outstanding_ == 0 && host_.idle_tx(); });
    }

    void traffic(const std::vector<std::pair<uint32_t, int>> &plan, const std::vector<Sector> &data) {
        auto index = std::make_shared<size_t>(0);
        add("traffic", [this, plan, data, index] {
            while (*index < plan.size()) {
                auto [sector, op] = plan[*index];
                const Sector *payload = op == kOpWrite ? &data[*index] : nullptr;
                if (!issue(op, sector, payload)) return false;
                (*index)++;
            }
            return true;
        });
    }

    void build_scenario();
    void power_up();
    void write_and_read(uint32_t first, int count, size_t variant);
    uint64_t next_error_ps_ = 0;
    uint64_t dead_until_ps_ = 0;
    uint64_t board_reset_until_ps_ = 0;

    // STATE
    Options options_;
    std::mt19937 rng_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtb_top> top_;
    HostLink host_;
    SdramModel sdram_[2];
    std::function<void(int, const SdramPins &)> sdram_probe_;   // sees every SDRAM clock edge
    std::map<std::string, std::vector<Sector>> corpus_;

    int skew_ps_[8];
    double host_phase_ps_ = 0;
    bool host_clock_stopped_ = false;
    int dead_lane_ = -1;
    int flip_lane_ = 0, flip_left_ = 0;
    int flip_rx_lane_ = 0, flip_rx_left_ = 0;
    bool board_reset_ = true;

    Outstanding tags_[256];
    int next_tag_ = 0;
    int outstanding_ = 0;
    bool reset_window_ = false;
    std::map<uint32_t, std::vector<Version>> history_;
    std::map<uint32_t, uint32_t> owner_;
    std::map<uint32_t, std::vector<std::pair<int, uint32_t>>> owned_by_;

    uint64_t issued_ = 0, completed_ = 0, writes_ok_ = 0, reads_checked_ = 0, records_checked_ = 0;
    uint64_t no_space_ = 0, not_ready_ = 0, storage_resets_ = 0, expander_restarts_ = 0;
    uint64_t epoch_events_ = 0, retrain_events_ = 0, host_restarts_ = 0;
    bool own_restart_due_ = true;     // power-up or a host restart, not yet handled
    bool restart_handled_ = false;
    uint64_t restart_link_ups_ = 0;   // host link-ups counted at the last peer restart
    bool random_initial_ = false;
    bool initial_sampled_ = false;
    int last_read_status_ = -1;
    uint32_t free_granules_ = 0;
    uint32_t last_register_ = 0;
    int last_register_status_ = -1;
    uint64_t last_completion_ps_ = 0;
    bool measure_latency_ = false;
    std::vector<double> latencies_;
    int flash_golden_ = 0, flash_partial_ = 0, flash_busy_ = 0;
    int failures_ = 0;
};
