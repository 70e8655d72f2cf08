#pragma once

#include <array>
#include <cstdint>
#include <iosfwd>
#include <string>
#include <unordered_map>

// Pin values at one rising edge of the SDRAM clock, as the part sees them.
struct SdramPins {
    bool     cke   = false;
    bool     cs_n  = true;
    bool     ras_n = true;
    bool     cas_n = true;
    bool     we_n  = true;
    uint8_t  ba    = 0;
    uint16_t a     = 0;
    uint8_t  dqm   = 0xf;
    uint32_t dq    = 0;          // value driven by the controller
    uint32_t dq_drive = 0;       // bits the controller drives
};

// Figures of the assumed 512 Mbit x32 part at 133.33 MHz.
struct SdramConfig {
    int64_t clock_ps      = 7500;
    int64_t trcd_ps       = 15000;
    int64_t trp_ps        = 15000;
    int64_t tras_ps       = 42000;
    int64_t trc_ps        = 60000;
    int64_t trfc_ps       = 70000;
    int     twr_clocks    = 2;
    int     trrd_clocks   = 2;
    int     tmrd_clocks   = 2;
    int64_t trefi_ps      = 64000000000LL / 8192;
    int64_t power_up_ps   = 200000000;
    int     init_refreshes = 8;
    int     cas_latency   = 3;   // the only latency the part runs at this clock
    int64_t tac_ps        = 5400;  // a read word is valid from tAC after the edge before its own
    int64_t toh_ps        = 2500;  // to tOH after its own edge
    int     banks         = 4;
    int     rows          = 8192;
    int     columns       = 512;
};

enum SdramCheck {
    CHECK_TRCD,
    CHECK_TRP,
    CHECK_TRAS,
    CHECK_TRC,
    CHECK_TRRD,
    CHECK_TWR,
    CHECK_TRFC,
    CHECK_TMRD,
    CHECK_REFRESH_INTERVAL,
    CHECK_INIT_SEQUENCE,
    CHECK_BANK_NOT_ACTIVE,
    CHECK_BANK_ALREADY_ACTIVE,
    CHECK_UNWRITTEN_READ,
    CHECK_BUS_CONTENTION,
    CHECK_WRITE_NOT_DRIVEN,
    CHECK_MODE,
    CHECK_CKE_LOW,
    CHECK_COUNT
};

class SdramModel {
public:
    explicit SdramModel(const SdramConfig &config = SdramConfig());

    // Call once for every rising edge of the SDRAM clock, then read the data outputs. The
    // values hold from this edge to the next one.
    void clock_edge(const SdramPins &pins);
    uint32_t dq_value() const { return out_value_; }
    bool     dq_drive() const { return out_drive_; }

    // The same with the time of the edge at the part's clock pin. A word is then driven only
    // from tAC after the edge before its own to tOH after its own edge, and dq_stable tells
    // whether one word is on the pins for the whole of an interval, and which.
    void clock_edge(const SdramPins &pins, int64_t time_ps);
    bool dq_stable(int64_t from_ps, int64_t to_ps, uint32_t &value) const;

    uint64_t violations() const;
    uint64_t count(SdramCheck check) const { return checks_[check]; }
    static const char *check_name(SdramCheck check);
    void report(std::ostream &out) const;

    // The controller was reset and will initialize the part again. The stored data, the banks
    // and the initialization state are dropped, and the power-up wait starts again.
    void restart();

    // The same, after the given number of further edges, because the commands already in
    // the controller's pad pipeline still reach the part in the first clocks of its reset.
    void restart_after(int edges) { restart_in_ = edges + 1; }

    // Word access for testbenches, word address {row, bank, column}.
    bool     peek(uint32_t address, uint32_t &value) const;
    void     poke(uint32_t address, uint32_t value);

    bool     initialized() const { return init_phase_ == INIT_READY; }
    uint64_t edges() const { return edge_; }
    uint64_t read_words() const { return read_words_; }
    uint64_t write_words() const { return write_words_; }
    uint64_t refreshes() const { return refreshes_; }
    uint64_t restarts() const { return restarts_; }
    uint64_t commands() const;               // every command but NOP and deselect

private:
    enum InitPhase { INIT_POWER_UP, INIT_PRECHARGED, INIT_REFRESHED, INIT_READY };

    struct Bank {
        bool     active = false;
        uint32_t row = 0;
        int64_t  activated = -1000000;     // edge numbers
        int64_t  precharged = -1000000;
        int64_t  last_write = -1000000;
        int64_t  auto_precharge_at = -1;   // edge at which an auto precharge starts
    };

    struct Burst {
        bool     active = false;
        bool     write = false;
        bool     auto_precharge = false;
        int      bank = 0;
        uint32_t row = 0;
        uint32_t start_column = 0;
        int      done = 0;
        int      length = 0;
    };

    struct Output {
        bool     valid = false;
        uint32_t address = 0;
        uint8_t  mask = 0;
    };

    struct Word {
        uint32_t value = 0;
        uint8_t  written = 0;              // one bit a byte
    };

    void flag(SdramCheck check, const std::string &detail);
    bool elapsed(int64_t since, int64_t ps) const;
    bool elapsed_clocks(int64_t since, int clocks) const;
    void check_command_spacing();
    void precharge_bank(int bank, bool check_timing);
    void finish_auto_precharges();
    void stop_burst();
    void start_burst(bool write, int bank, uint32_t column, bool auto_precharge);
    void advance_burst(const SdramPins &pins);
    void command(const SdramPins &pins);
    uint32_t address_of(int bank, uint32_t row, uint32_t column) const;
    uint32_t output_value(const Output &slot) const;

    SdramConfig config_;
    int64_t edge_ = -1;
    int64_t first_cke_edge_ = -1;
    InitPhase init_phase_ = INIT_POWER_UP;
    int init_refresh_count_ = 0;

    int      burst_length_ = 1;            // 0 for a full page
    int64_t  last_activate_ = -1000000;
    int64_t  last_refresh_ = -1000000;
    int64_t  last_mode_ = -1000000;
    int64_t  last_precharge_any_ = -1000000;
    bool     refresh_late_flagged_ = false;

    std::array<Bank, 4> banks_{};
    Burst burst_;
    std::array<Output, 8> pipe_{};

    struct Timed {
        int64_t  edge = -1;
        bool     drive = false;
        uint32_t value = 0;
        int64_t  from_ps = 0;
        int64_t  to_ps = 0;
    };
    std::array<Timed, 8> timed_{};         // recent words by edge, and the one due at the next
    uint32_t out_value_ = 0;
    bool     out_drive_ = false;
    bool     prev_drive_ = false;

    std::unordered_map<uint32_t, Word> store_;
    std::array<uint64_t, CHECK_COUNT> checks_{};
    std::array<std::string, CHECK_COUNT> first_detail_{};
    uint64_t read_words_ = 0;
    uint64_t write_words_ = 0;
    uint64_t refreshes_ = 0;
    uint64_t restarts_ = 0;
    int      restart_in_ = 0;
    std::array<uint64_t, 8> command_counts_{};
};
