#include <algorithm>
#include <array>
#include <climits>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <iostream>
#include <random>
#include <string>
#include <unordered_map>
#include <vector>

#include "Vcmx_sdram_ctrl.h"
#include "Vcmx_sdram_ctrl___024root.h"
#include "verilated.h"
#include "sdram_model.h"

namespace {

struct Request {
    bool write = false;
    uint32_t address = 0;
    int length = 1;
    int id = 0;
    std::vector<uint32_t> data;      // write data, or expected read data
};

// Pin timing in ps. The clock path runs from the shifted clock's edge at the ODDRX1F to the
// part's clock pin, the data path from the part's data pin to the IDDRX1F input with the delay
// line at step 0, and each DQ bit has its own fixed offset within the skew.
struct Options {
    uint64_t seed = 1;
    int random_requests = 20000;
    int mix_pairs = 400;
    double min_efficiency = 0.70;
    int pool_rows = 16;
    int64_t clock_out_ps = 3200;
    int64_t data_in_ps = 1445;
    int64_t step_ps = 25;
    int64_t skew_ps = 100;
    int64_t jitter_ps = 200;
    int64_t min_margin_ps = 0;         // least slack on either side of the calibrated sample
};

constexpr int64_t kPeriodPs = 7500;
constexpr int64_t kShiftPs = 3375;         // clk_shifted after clk
constexpr int64_t kSetupPs = 305;          // IDDRX1F data to clock, Trellis speed grade 8
constexpr int64_t kHoldPs = 197;

uint32_t word_address(int bank, uint32_t row, uint32_t column) {
    return (row << 11) | (uint32_t(bank) << 9) | column;
}

class Bench {
public:
    explicit Bench(const Options &options) : options_(options), rng_(options.seed), noise_(options.seed + 1000) {
        std::mt19937_64 skews(options.seed + 2000);
        for (auto &skew : bit_skew_ps_)
            skew = options.skew_ps == 0 ? 0 : int64_t(skews() % (2 * options.skew_ps + 1)) - options.skew_ps;

        dut_.clk = 0;
        dut_.clk_shifted = 0;
        dut_.rst = 1;
        dut_.req_valid = 0;
        dut_.sd_dq = 0;

        // Rows 0 and 8191 are always in the pool, to reach both ends of the address.
        rows_.push_back(0);
        rows_.push_back(8191);
        while (int(rows_.size()) < options_.pool_rows) rows_.push_back(rng_() % 8192);
    }

    int run();

private:
    // CLOCKING
    void cycle();
    void edge_model();
    uint32_t sample_bus(int64_t time_ps);
    int delay_step() const;
    void capture_margins(int64_t &setup_ps, int64_t &hold_ps) const;

    // TRAFFIC
    void offer_next();
    void accept(Request &request);
    void pull_write_word(int id, int word, bool last);
    void check_read_word(int id, int word, bool last, uint32_t value);
    void drain(uint64_t limit);
    bool idle() const { return pending_.empty() && writes_.empty() && reads_.empty(); }
    void error(const std::string &text);

    Request make_request(bool write, int bank, uint32_t row, uint32_t column, int length);
    void fill_pool();
    void random_traffic(int requests, bool drain_after);
    bool reset_in_traffic();
    int stop();
    bool wait_for_init();
    double mix_traffic();

    Options options_;
    std::mt19937_64 rng_;              // traffic, the same for every build of the controller
    std::mt19937_64 noise_;            // bus noise and request gaps, which follow the timing
    Vcmx_sdram_ctrl dut_;
    SdramModel model_;
    std::vector<uint32_t> rows_;

    std::unordered_map<uint32_t, uint32_t> shadow_;
    std::deque<Request> pending_;      // not yet taken by the controller
    std::deque<Request> writes_;       // taken, write data still to be pulled
    std::deque<Request> reads_;        // taken, read data still to come
    int write_word_ = 0;
    int read_word_ = 0;
    int next_id_ = 0;
    bool gaps_ = false;
    int gap_left_ = 0;

    std::array<int64_t, 32> bit_skew_ps_{};

    uint64_t cycles_ = 0;
    uint64_t words_moved_ = 0;
    uint64_t errors_ = 0;
    bool prev_sd_clk_ = false;
};

void Bench::error(const std::string &text) {
    if (errors_++ < 20) std::cerr << "tb_sdram: cycle " << cycles_ << ": " << text << "\n";
}

// CLOCKING
// The controller clock rises at 0, the shifted clock at 3.375 ns, the controller clock falls at
// 3.75 ns and the shifted clock at 7.125 ns. The part sees each command at the edge of its own
// clock that follows the controller's edge, as the command window of the interface budget
// makes sure. Read data is placed in time: before each edge of the controller clock the bus
// takes the value that the IDDRX1F would sample there.
void Bench::cycle() {
    bool took = dut_.req_valid && dut_.req_ready;
    bool pull = dut_.wdata_req;
    int pull_id = dut_.wdata_id;
    int pull_word = dut_.wdata_word;
    bool pull_last = dut_.wdata_last;
    bool data_valid = dut_.rdata_valid;
    int data_id = dut_.rdata_id;
    int data_word = dut_.rdata_word;
    bool data_last = dut_.rdata_last;
    uint32_t data = dut_.rdata;

    int64_t rise_ps = int64_t(cycles_ + 1) * kPeriodPs;
    dut_.sd_dq = sample_bus(rise_ps);
    dut_.clk = 1;
    dut_.eval();
    cycles_++;

    if (took) {
        accept(pending_.front());
        pending_.pop_front();
    }
    if (data_valid) check_read_word(data_id, data_word, data_last, data);
    if (pull) pull_write_word(pull_id, pull_word, pull_last);
    else dut_.wdata = uint32_t(noise_());
    offer_next();
    dut_.eval();

    dut_.clk_shifted = 1;
    dut_.eval();
    edge_model();

    dut_.sd_dq = sample_bus(rise_ps + kPeriodPs / 2);
    dut_.clk = 0;
    dut_.eval();
    dut_.clk_shifted = 0;
    dut_.eval();
    prev_sd_clk_ = dut_.sd_clk;
}

void Bench::edge_model() {
    if (!dut_.sd_clk || prev_sd_clk_) return;
    prev_sd_clk_ = true;

    SdramPins pins;
    pins.cke = dut_.sd_cke;
    pins.cs_n = dut_.sd_cs_n;
    pins.ras_n = dut_.sd_ras_n;
    pins.cas_n = dut_.sd_cas_n;
    pins.we_n = dut_.sd_we_n;
    pins.ba = dut_.sd_ba;
    pins.a = dut_.sd_a;
    pins.dqm = dut_.sd_dqm;
    pins.dq = dut_.sd_dq__out;
    pins.dq_drive = dut_.sd_dq__en;
    model_.clock_edge(pins, int64_t(cycles_) * kPeriodPs + kShiftPs + options_.clock_out_ps);
}

// Each bit must hold one word from its setup time before the sample to its hold time after,
// widened by the clock jitter, or it reads as noise. The controller's own drive wins.
uint32_t Bench::sample_bus(int64_t time_ps) {
    if (dut_.sd_dq__en) return dut_.sd_dq__out;
    uint32_t noise = uint32_t(noise_());
    uint32_t value = 0;
    int64_t delay = options_.data_in_ps + options_.step_ps * delay_step();
    for (int bit = 0; bit < 32; bit++) {
        int64_t at_pin = time_ps - delay - bit_skew_ps_[bit];
        uint32_t word;
        bool stable = model_.dq_stable(at_pin - kSetupPs - options_.jitter_ps, at_pin + kHoldPs + options_.jitter_ps, word);
        value |= (stable ? word : noise) & (1u << bit);
    }
    return value;
}

// Slack of the calibrated sample against the word it takes, worst bit on each side, from the
// same figures that place the words in time.
void Bench::capture_margins(int64_t &setup_ps, int64_t &hold_ps) const {
    const SdramConfig part;
    int64_t sample = dut_.cal_fall ? kPeriodPs / 2 : 0;
    int64_t edge = kShiftPs + options_.clock_out_ps;
    setup_ps = hold_ps = INT64_MAX;
    for (int bit = 0; bit < 32; bit++) {
        int64_t at_pin = sample - options_.data_in_ps - bit_skew_ps_[bit] - options_.step_ps * delay_step();
        // the part's edge whose word is on the pin at that moment
        int64_t k = (at_pin - edge - part.toh_ps + 100 * kPeriodPs) / kPeriodPs - 100 + 1;
        int64_t due = edge + k * kPeriodPs;
        setup_ps = std::min(setup_ps, at_pin - kSetupPs - options_.jitter_ps - (due - kPeriodPs + part.tac_ps));
        hold_ps = std::min(hold_ps, due + part.toh_ps - (at_pin + kHoldPs + options_.jitter_ps));
    }
}

// The delay lines of a channel share their controls, so the step of bit 0 serves for all.
int Bench::delay_step() const {
    return dut_.rootp->cmx_sdram_ctrl__DOT__pads__DOT__g_dq__BRA__0__KET____DOT__delay__DOT__step;
}

// TRAFFIC
void Bench::offer_next() {
    if (gaps_ && gap_left_ > 0) {
        gap_left_--;
        dut_.req_valid = 0;
        return;
    }
    if (pending_.empty()) {
        dut_.req_valid = 0;
        return;
    }
    const Request &request = pending_.front();
    dut_.req_valid = 1;
    dut_.req_write = request.write;
    dut_.req_addr = request.address;
    dut_.req_len = request.length;
    dut_.req_id = request.id;
    if (gaps_ && noise_() % 16 == 0) gap_left_ = noise_() % 40;
}

void Bench::accept(Request &request) {
    if (request.write) {
        for (int i = 0; i < request.length; i++) shadow_[request.address + i] = request.data[i];
        writes_.push_back(request);
    } else {
        request.data.resize(request.length);
        for (int i = 0; i < request.length; i++) {
            auto it = shadow_.find(request.address + i);
            if (it == shadow_.end()) error("testbench read of a word it never wrote");
            else request.data[i] = it->second;
        }
        reads_.push_back(request);
    }
}

void Bench::pull_write_word(int id, int word, bool last) {
    if (writes_.empty()) {
        error("write data pulled with no write outstanding");
        return;
    }
    const Request &request = writes_.front();
    if (id != request.id || word != write_word_) {
        error("write data pull for id " + std::to_string(id) + " word " + std::to_string(word) + ", expected id " +
              std::to_string(request.id) + " word " + std::to_string(write_word_));
    }
    if (last != (write_word_ == request.length - 1))
        error("write pull of id " + std::to_string(id) + " word " + std::to_string(word) + " has its last flag wrong");
    dut_.wdata = request.data[write_word_ % request.length];
    words_moved_++;
    if (++write_word_ == request.length) {
        write_word_ = 0;
        writes_.pop_front();
    }
}

void Bench::check_read_word(int id, int word, bool last, uint32_t value) {
    if (reads_.empty()) {
        error("read data with no read outstanding");
        return;
    }
    const Request &request = reads_.front();
    if (id != request.id || word != read_word_) {
        error("read data for id " + std::to_string(id) + " word " + std::to_string(word) + ", expected id " +
              std::to_string(request.id) + " word " + std::to_string(read_word_));
    } else if (value != request.data[word]) {
        char text[160];
        std::snprintf(text, sizeof text, "read id %d word %d at 0x%06x: got 0x%08x, expected 0x%08x", id, word,
                      request.address + word, value, request.data[word]);
        error(text);
    }
    if (last != (read_word_ == request.length - 1))
        error("read word " + std::to_string(word) + " of id " + std::to_string(id) + " has its last flag wrong");
    words_moved_++;
    if (++read_word_ == request.length) {
        read_word_ = 0;
        reads_.pop_front();
    }
}

void Bench::drain(uint64_t limit) {
    uint64_t start = cycles_;
    while (!idle()) {
        cycle();
        if (cycles_ - start > limit) {
            error("requests still outstanding after " + std::to_string(limit) + " cycles");
            return;
        }
    }
    for (int i = 0; i < 16; i++) cycle();
}

Request Bench::make_request(bool write, int bank, uint32_t row, uint32_t column, int length) {
    Request request;
    request.write = write;
    request.address = word_address(bank, row, column);
    request.length = length;
    request.id = next_id_++ & 0xff;
    if (write) {
        request.data.resize(length);
        for (auto &word : request.data) word = uint32_t(rng_());
    }
    return request;
}

// Every granule of the pool rows is written once, so that later reads only see written words.
void Bench::fill_pool() {
    for (uint32_t row : rows_)
        for (int granule = 0; granule < 16; granule++)
            for (int bank = 0; bank < 4; bank++)
                pending_.push_back(make_request(true, bank, row, granule * 32, 32));
    drain(2000000);
}

void Bench::random_traffic(int requests, bool drain_after) {
    gaps_ = true;
    int bank = 0;
    uint32_t row = rows_[0];
    for (int i = 0; i < requests; i++) {
        // A third of the requests stay in the row before, for row hits and same-bank turns.
        if (rng_() % 3 != 0) {
            bank = rng_() % 4;
            row = rows_[rng_() % rows_.size()];
        }
        int granule = rng_() % 16;
        int offset = rng_() % 32;
        int length = 1 + rng_() % (32 - offset);
        bool write = rng_() % 5 < 2;
        pending_.push_back(make_request(write, bank, row, granule * 32 + offset, length));
        if (pending_.size() > 64) {
            while (pending_.size() > 8) cycle();
        }
    }
    if (drain_after) drain(2000000);
    gaps_ = false;
}

// A reset in mid-traffic is a storage reset: every request taken is dropped, the part is
// initialized again and its data is gone. No request may be taken while the controller is in
// reset or initializing, and one is offered from the first cycle after the reset ends.
bool Bench::reset_in_traffic() {
    random_traffic(200, false);
    for (int i = 0; i < 40; i++) cycle();
    if (writes_.empty() && reads_.empty()) error("no request in flight when the reset came");

    dut_.rst = 1;
    int length = 4 + rng_() % 8;
    for (int i = 0; i < length; i++) {
        cycle();
        // The commands already in the pad pipeline reach the part in the first clocks.
        if (i == 3) model_.restart();
        writes_.clear();
        reads_.clear();
        write_word_ = 0;
        read_word_ = 0;
        if (dut_.req_ready) error("request port ready in reset");
    }
    pending_.clear();
    shadow_.clear();
    dut_.rst = 0;

    pending_.push_back(make_request(true, 1, rows_[0], 0, 32));
    offer_next();
    dut_.eval();
    if (!wait_for_init()) return false;
    drain(100000);
    return true;
}

bool Bench::wait_for_init() {
    uint64_t init_cycles = 0;
    while (!dut_.init_done) {
        if (dut_.req_ready) error("request port ready before initialization ended");
        cycle();
        if (dut_.cal_failed) {
            error("read capture calibration failed");
            return false;
        }
        if (++init_cycles > 100000) {
            error("initialization never ended");
            return false;
        }
    }
    std::printf("tb_sdram: initialization took %llu cycles (%.1f us)\n", (unsigned long long)init_cycles,
                init_cycles * 7.5e-3);
    int64_t setup_ps, hold_ps;
    capture_margins(setup_ps, hold_ps);
    std::printf("tb_sdram: read capture on the %s sample at delay step %d, %d steps passed, "
                "margin %lld ps before and %lld ps after the sample\n",
                dut_.cal_fall ? "falling-edge" : "rising-edge", int(dut_.cal_tap), int(dut_.cal_eye),
                (long long)setup_ps, (long long)hold_ps);
    if (std::min(setup_ps, hold_ps) < options_.min_margin_ps)
        error("capture margin below " + std::to_string(options_.min_margin_ps) + " ps");
    return true;
}

// Each pair of an incompressible sector write and read gives this channel four or five record
// granules each way (the last one of three words), in bank rotation, plus 8-word map and
// free-stack accesses at random places.
double Bench::mix_traffic() {
    int rotation = 0;
    auto record = [&](bool write, bool long_share) {
        int granules = long_share ? 5 : 4;
        for (int k = 0; k < granules; k++) {
            int bank = rotation++ & 3;
            uint32_t row = rows_[rng_() % rows_.size()];
            int length = (long_share && k == granules - 1) ? 3 : 32;
            pending_.push_back(make_request(write, bank, row, (rng_() % 16) * 32, length));
        }
    };
    auto small = [&](bool write) {
        int bank = rng_() % 4;
        uint32_t row = rows_[rng_() % rows_.size()];
        pending_.push_back(make_request(write, bank, row, (rng_() % 64) * 8, 8));
    };

    for (int pair = 0; pair < options_.mix_pairs; pair++) {
        bool long_share = pair & 1;
        if (rng_() % 2) small(false);
        record(true, long_share);
        if (rng_() % 2) small(true);
        small(rng_() % 2);
        if (rng_() % 2) small(false);
        record(false, !long_share);
    }

    uint64_t words_before = words_moved_;
    uint64_t commands_before = model_.commands();
    while (!dut_.req_ready) cycle();
    uint64_t start = cycles_;
    while (!idle()) {
        cycle();
        if (cycles_ - start > 4000000) {
            error("mix did not finish");
            return 0;
        }
    }
    uint64_t busy = cycles_ - start;
    uint64_t words = words_moved_ - words_before;
    for (int i = 0; i < 16; i++) cycle();
    uint64_t commands = model_.commands() - commands_before;
    std::printf("tb_sdram: mix of %d sector pairs, %llu words in %llu cycles, %llu commands (%.1f per 100 words)\n",
                options_.mix_pairs, (unsigned long long)words, (unsigned long long)busy,
                (unsigned long long)commands, 100.0 * commands / words);
    return double(words) / double(busy);
}

// A run whose calibration failed ends at once, because no request would be taken.
int Bench::stop() {
    model_.report(std::cout);
    std::printf("tb_sdram: %llu cycles, %llu data errors, FAIL\n", (unsigned long long)cycles_,
                (unsigned long long)errors_);
    return 1;
}

int Bench::run() {
    for (int i = 0; i < 8; i++) cycle();
    dut_.rst = 0;

    if (!wait_for_init()) return stop();
    fill_pool();
    std::printf("tb_sdram: %zu pool rows written\n", rows_.size());
    random_traffic(options_.random_requests / 2, true);

    if (!reset_in_traffic()) return stop();
    std::printf("tb_sdram: reset in mid-traffic, first request taken after initialization\n");
    fill_pool();
    random_traffic(options_.random_requests - options_.random_requests / 2, true);
    std::printf("tb_sdram: %d random requests\n", options_.random_requests);
    double efficiency = mix_traffic();
    std::printf("tb_sdram: efficiency %.1f%% (needed %.0f%%)\n", 100 * efficiency, 100 * options_.min_efficiency);

    // idle long enough for refreshes with nothing else going on
    for (int i = 0; i < 3000; i++) cycle();

    model_.report(std::cout);
    bool pass = errors_ == 0 && model_.violations() == 0 && efficiency >= options_.min_efficiency &&
                model_.refreshes() > 16 && model_.restarts() == 1;
    std::printf("tb_sdram: %llu cycles, %llu data errors, %s\n", (unsigned long long)cycles_,
                (unsigned long long)errors_, pass ? "PASS" : "FAIL");
    return pass ? 0 : 1;
}

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    Options options;
    for (int i = 1; i + 1 < argc; i += 2) {
        std::string key = argv[i];
        const char *value = argv[i + 1];
        if (key == "--seed") options.seed = std::strtoull(value, nullptr, 0);
        else if (key == "--random") options.random_requests = std::atoi(value);
        else if (key == "--pairs") options.mix_pairs = std::atoi(value);
        else if (key == "--min-efficiency") options.min_efficiency = std::atof(value);
        else if (key == "--rows") options.pool_rows = std::atoi(value);
        else if (key == "--clock-out-ps") options.clock_out_ps = std::atoll(value);
        else if (key == "--data-in-ps") options.data_in_ps = std::atoll(value);
        else if (key == "--step-ps") options.step_ps = std::atoll(value);
        else if (key == "--skew-ps") options.skew_ps = std::atoll(value);
        else if (key == "--jitter-ps") options.jitter_ps = std::atoll(value);
        else if (key == "--min-margin-ps") options.min_margin_ps = std::atoll(value);
        else {
            std::cerr << "tb_sdram: unknown option " << key << "\n";
            return 2;
        }
    }
    Bench bench(options);
    return bench.run();
}
