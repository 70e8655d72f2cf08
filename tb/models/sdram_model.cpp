#include "sdram_model.h"

#include <ostream>
#include <sstream>

namespace {

enum Command { CMD_MRS = 0, CMD_REF = 1, CMD_PRE = 2, CMD_ACT = 3, CMD_WRITE = 4, CMD_READ = 5, CMD_BST = 6, CMD_NOP = 7 };

const char *const kCommandNames[8] = {"MRS", "REF", "PRE", "ACT", "WRITE", "READ", "BST", "NOP"};

const char *const kCheckNames[CHECK_COUNT] = {
    "tRCD", "tRP", "tRAS", "tRC", "tRRD", "tWR", "tRFC", "tMRD",
    "refresh interval", "initialization", "bank not active", "bank already active",
    "read of unwritten word", "bus contention", "write data not driven", "mode register", "CKE low",
};

}  // namespace

SdramModel::SdramModel(const SdramConfig &config) : config_(config) {}

const char *SdramModel::check_name(SdramCheck check) { return kCheckNames[check]; }

uint64_t SdramModel::commands() const {
    uint64_t total = 0;
    for (int i = 0; i < CMD_NOP; i++) total += command_counts_[i];
    return total;
}

uint64_t SdramModel::violations() const {
    uint64_t total = 0;
    for (uint64_t count : checks_) total += count;
    return total;
}

void SdramModel::flag(SdramCheck check, const std::string &detail) {
    if (checks_[check]++ == 0) {
        std::ostringstream text;
        text << "edge " << edge_ << " (" << edge_ * config_.clock_ps / 1000 << " ns): " << detail;
        first_detail_[check] = text.str();
    }
}

void SdramModel::report(std::ostream &out) const {
    out << "sdram model: " << edge_ + 1 << " edges, " << read_words_ << " words read, " << write_words_
        << " words written, " << refreshes_ << " refreshes\n";
    out << "  commands:";
    for (int i = 0; i < CMD_NOP; i++) out << " " << kCommandNames[i] << " " << command_counts_[i];
    out << "\n";
    for (int i = 0; i < CHECK_COUNT; i++) {
        out << "  " << kCheckNames[i] << ": " << checks_[i];
        if (checks_[i] != 0) out << ", first at " << first_detail_[i];
        out << "\n";
    }
    out << "sdram model: " << violations() << " violations\n";
}

bool SdramModel::peek(uint32_t address, uint32_t &value) const {
    auto it = store_.find(address);
    if (it == store_.end() || it->second.written != 0xf) return false;
    value = it->second.value;
    return true;
}

void SdramModel::poke(uint32_t address, uint32_t value) {
    store_[address] = Word{value, 0xf};
}

bool SdramModel::elapsed(int64_t since, int64_t ps) const {
    return (edge_ - since) * config_.clock_ps >= ps;
}

bool SdramModel::elapsed_clocks(int64_t since, int clocks) const {
    return edge_ - since >= clocks;
}

uint32_t SdramModel::address_of(int bank, uint32_t row, uint32_t column) const {
    return (row << 11) | (uint32_t(bank) << 9) | column;
}

void SdramModel::restart() {
    const int64_t long_ago = edge_ - 1000000;
    first_cke_edge_ = -1;
    init_phase_ = INIT_POWER_UP;
    init_refresh_count_ = 0;
    burst_length_ = 1;
    last_activate_ = last_refresh_ = last_mode_ = last_precharge_any_ = long_ago;
    refresh_late_flagged_ = false;
    for (Bank &bank : banks_) bank = Bank{false, 0, long_ago, long_ago, long_ago, -1};
    burst_ = Burst();
    pipe_ = {};
    timed_ = {};
    out_drive_ = false;
    store_.clear();
    restarts_++;
}

// PRECHARGE
void SdramModel::precharge_bank(int bank, bool check_timing) {
    Bank &b = banks_[bank];
    if (!b.active) return;
    if (check_timing) {
        if (!elapsed(b.activated, config_.tras_ps))
            flag(CHECK_TRAS, "precharge of bank " + std::to_string(bank) + " too soon after activate");
        if (b.last_write > b.activated && !elapsed_clocks(b.last_write, config_.twr_clocks))
            flag(CHECK_TWR, "precharge of bank " + std::to_string(bank) + " too soon after write data");
    }
    b.active = false;
    b.precharged = edge_;
    b.auto_precharge_at = -1;
    last_precharge_any_ = edge_;
}

void SdramModel::finish_auto_precharges() {
    for (int i = 0; i < config_.banks; i++) {
        Bank &b = banks_[i];
        if (b.auto_precharge_at >= 0 && edge_ >= b.auto_precharge_at) {
            b.active = false;
            b.precharged = b.auto_precharge_at;
            last_precharge_any_ = b.auto_precharge_at;
            b.auto_precharge_at = -1;
        }
    }
}

// BURSTS
void SdramModel::stop_burst() {
    if (burst_.active && burst_.auto_precharge)
        flag(CHECK_MODE, "burst with auto precharge interrupted");
    burst_.active = false;
}

void SdramModel::start_burst(bool write, int bank, uint32_t column, bool auto_precharge) {
    burst_.active = true;
    burst_.write = write;
    burst_.auto_precharge = auto_precharge;
    burst_.bank = bank;
    burst_.row = banks_[bank].row;
    burst_.start_column = column;
    burst_.done = 0;
    burst_.length = burst_length_;
}

void SdramModel::advance_burst(const SdramPins &pins) {
    if (!burst_.active) return;

    uint32_t column;
    if (burst_.length == 0) {
        column = (burst_.start_column + burst_.done) % config_.columns;
    } else {
        uint32_t span = burst_.length;
        column = (burst_.start_column & ~(span - 1)) | ((burst_.start_column + burst_.done) & (span - 1));
    }
    uint32_t address = address_of(burst_.bank, burst_.row, column);

    if (burst_.write) {
        Word &word = store_[address];
        bool counted = false;
        for (int k = 0; k < 4; k++) {
            if (pins.dqm & (1 << k)) continue;
            uint32_t lane = 0xffu << (8 * k);
            if ((pins.dq_drive & lane) != lane && !counted) {
                flag(CHECK_WRITE_NOT_DRIVEN, "write to an undriven bus at column " + std::to_string(column));
                counted = true;
            }
            word.value = (word.value & ~lane) | (pins.dq & lane);
            word.written |= 1 << k;
        }
        banks_[burst_.bank].last_write = edge_;
        write_words_++;
    } else {
        Output &slot = pipe_[(edge_ + config_.cas_latency) & 7];
        slot.valid = true;
        slot.address = address;
        slot.mask = 0;
    }

    burst_.done++;
    if (burst_.length != 0 && burst_.done == burst_.length) {
        burst_.active = false;
        if (burst_.auto_precharge) {
            Bank &b = banks_[burst_.bank];
            int64_t start = burst_.write ? edge_ + config_.twr_clocks : edge_ + 1;
            int64_t tras_clocks = (config_.tras_ps + config_.clock_ps - 1) / config_.clock_ps;
            if (start < b.activated + tras_clocks) start = b.activated + tras_clocks;
            b.auto_precharge_at = start;
        }
    }
}

// COMMANDS
void SdramModel::command(const SdramPins &pins) {
    if (!pins.cke || pins.cs_n) return;
    int code = (pins.ras_n << 2) | (pins.cas_n << 1) | int(pins.we_n);
    if (code == CMD_NOP) return;
    command_counts_[code]++;

    int bank_index = pins.ba & 3;
    Bank &bank = banks_[bank_index];
    std::string bank_name = "bank " + std::to_string(bank_index);

    if (init_phase_ == INIT_POWER_UP && (first_cke_edge_ < 0 || !elapsed(first_cke_edge_, config_.power_up_ps)))
        flag(CHECK_INIT_SEQUENCE, "command inside the power-up wait");
    if (!elapsed_clocks(last_mode_, config_.tmrd_clocks))
        flag(CHECK_TMRD, "command too soon after mode register set");
    if (!elapsed(last_refresh_, config_.trfc_ps))
        flag(CHECK_TRFC, "command too soon after refresh");

    switch (code) {
    case CMD_ACT:
        if (init_phase_ != INIT_READY) flag(CHECK_INIT_SEQUENCE, "activate before initialization ended");
        if (bank.active) flag(CHECK_BANK_ALREADY_ACTIVE, "activate of active " + bank_name);
        if (!elapsed(bank.precharged, config_.trp_ps)) flag(CHECK_TRP, "activate of " + bank_name + " too soon after precharge");
        if (!elapsed(bank.activated, config_.trc_ps)) flag(CHECK_TRC, "activate of " + bank_name + " too soon after activate");
        if (!elapsed_clocks(last_activate_, config_.trrd_clocks)) flag(CHECK_TRRD, "activate of " + bank_name + " too soon after another");
        bank.active = true;
        bank.row = pins.a & 0x1fff;
        bank.activated = edge_;
        last_activate_ = edge_;
        break;

    case CMD_READ:
    case CMD_WRITE: {
        bool write = (code == CMD_WRITE);
        bool auto_precharge = (pins.a & 0x400) != 0;
        stop_burst();
        if (init_phase_ != INIT_READY) flag(CHECK_INIT_SEQUENCE, "column command before initialization ended");
        if (!bank.active || bank.auto_precharge_at >= 0) {
            flag(CHECK_BANK_NOT_ACTIVE, std::string(write ? "write" : "read") + " to idle " + bank_name);
            break;
        }
        if (!elapsed(bank.activated, config_.trcd_ps)) flag(CHECK_TRCD, "column command to " + bank_name + " too soon after activate");
        if (auto_precharge && burst_length_ == 0) flag(CHECK_MODE, "auto precharge with a full-page burst");
        start_burst(write, bank_index, pins.a & 0x1ff, auto_precharge);
        break;
    }

    case CMD_BST:
        stop_burst();
        break;

    case CMD_PRE:
        if (pins.a & 0x400) {
            stop_burst();
            for (int i = 0; i < config_.banks; i++) precharge_bank(i, true);
            last_precharge_any_ = edge_;
            if (init_phase_ == INIT_POWER_UP) init_phase_ = INIT_PRECHARGED;
        } else {
            if (burst_.active && burst_.bank == bank_index) stop_burst();
            precharge_bank(bank_index, true);
        }
        break;

    case CMD_REF:
        for (int i = 0; i < config_.banks; i++)
            if (banks_[i].active) flag(CHECK_BANK_ALREADY_ACTIVE, "refresh with bank " + std::to_string(i) + " active");
        if (!elapsed(last_precharge_any_, config_.trp_ps)) flag(CHECK_TRP, "refresh too soon after precharge");
        if (init_phase_ == INIT_POWER_UP) flag(CHECK_INIT_SEQUENCE, "refresh before the first precharge all");
        if (init_phase_ == INIT_PRECHARGED && ++init_refresh_count_ >= config_.init_refreshes) init_phase_ = INIT_REFRESHED;
        last_refresh_ = edge_;
        refresh_late_flagged_ = false;
        refreshes_++;
        break;

    case CMD_MRS: {
        for (int i = 0; i < config_.banks; i++)
            if (banks_[i].active) flag(CHECK_BANK_ALREADY_ACTIVE, "mode register set with bank " + std::to_string(i) + " active");
        if (!elapsed(last_precharge_any_, config_.trp_ps)) flag(CHECK_TRP, "mode register set too soon after precharge");
        if (init_phase_ != INIT_REFRESHED && init_phase_ != INIT_READY)
            flag(CHECK_INIT_SEQUENCE, "mode register set before precharge all and " + std::to_string(config_.init_refreshes) + " refreshes");

        int length_code = pins.a & 7;
        int latency = (pins.a >> 4) & 7;
        switch (length_code) {
        case 0: burst_length_ = 1; break;
        case 1: burst_length_ = 2; break;
        case 2: burst_length_ = 4; break;
        case 3: burst_length_ = 8; break;
        case 7: burst_length_ = 0; break;
        default: flag(CHECK_MODE, "reserved burst length"); burst_length_ = 1; break;
        }
        if (pins.a & 0x8) flag(CHECK_MODE, "interleaved bursts are not modelled");
        if (latency != config_.cas_latency) flag(CHECK_MODE, "CAS latency " + std::to_string(latency) + " at this clock");
        if (pins.a & 0x180) flag(CHECK_MODE, "reserved operating mode");
        if (pins.a & 0x200) flag(CHECK_MODE, "single-location writes are not modelled");
        if (pins.ba != 0 || (pins.a & 0x1c00)) flag(CHECK_MODE, "reserved mode register bits set");
        last_mode_ = edge_;
        if (init_phase_ == INIT_REFRESHED) init_phase_ = INIT_READY;
        break;
    }

    default:
        break;
    }
}

// OUTPUT
// Bytes never written read as a pattern of their address.
uint32_t SdramModel::output_value(const Output &slot) const {
    uint32_t value = 0x5a5a5a5au ^ slot.address;
    auto it = store_.find(slot.address);
    if (it == store_.end()) return value;
    for (int k = 0; k < 4; k++) {
        if (it->second.written & (1 << k)) {
            uint32_t lane = 0xffu << (8 * k);
            value = (value & ~lane) | (it->second.value & lane);
        }
    }
    return value;
}

// The word due at the next edge is known now, because its read command and its mask were
// sampled at earlier edges, and it starts tAC after this edge.
void SdramModel::clock_edge(const SdramPins &pins, int64_t time_ps) {
    clock_edge(pins);

    Timed &now = timed_[edge_ & 7];
    if (now.edge != edge_) now.from_ps = time_ps - config_.clock_ps + config_.tac_ps;
    now.edge = edge_;
    now.drive = out_drive_;
    now.value = out_value_;
    now.to_ps = time_ps + config_.toh_ps;

    const Output &next = pipe_[(edge_ + 1) & 7];
    Timed &coming = timed_[(edge_ + 1) & 7];
    coming.edge = edge_ + 1;
    coming.drive = next.valid && next.mask != 0xf;
    coming.value = coming.drive ? output_value(next) : 0;
    coming.from_ps = time_ps + config_.tac_ps;
    coming.to_ps = time_ps + config_.clock_ps + config_.toh_ps;
}

bool SdramModel::dq_stable(int64_t from_ps, int64_t to_ps, uint32_t &value) const {
    for (const Timed &word : timed_) {
        if (word.drive && word.from_ps <= from_ps && to_ps <= word.to_ps) {
            value = word.value;
            return true;
        }
    }
    return false;
}

// EDGE
void SdramModel::clock_edge(const SdramPins &pins) {
    edge_++;
    if (restart_in_ > 0 && --restart_in_ == 0) restart();
    bool drove_before = out_drive_;

    finish_auto_precharges();

    if (pins.cke && first_cke_edge_ < 0) first_cke_edge_ = edge_;
    if (!pins.cke && init_phase_ == INIT_READY) flag(CHECK_CKE_LOW, "clock enable low after initialization");

    if (init_phase_ == INIT_READY && !refresh_late_flagged_ && (edge_ - last_refresh_) * config_.clock_ps > config_.trefi_ps) {
        flag(CHECK_REFRESH_INTERVAL, "no refresh for longer than the refresh interval");
        refresh_late_flagged_ = true;
    }

    command(pins);
    advance_burst(pins);

    // DQM masks read data two clocks later.
    Output &masked = pipe_[(edge_ + 2) & 7];
    if (masked.valid) masked.mask = pins.dqm & 0xf;

    Output &now = pipe_[edge_ & 7];
    out_drive_ = now.valid && now.mask != 0xf;
    if (out_drive_) {
        auto it = store_.find(now.address);
        uint8_t written = (it == store_.end()) ? 0 : it->second.written;
        uint8_t wanted = ~now.mask & 0xf;
        if ((written & wanted) != wanted) flag(CHECK_UNWRITTEN_READ, "read of unwritten word " + std::to_string(now.address));
        out_value_ = output_value(now);
        read_words_++;
    }
    now.valid = false;

    if (pins.dq_drive != 0 && (out_drive_ || drove_before))
        flag(CHECK_BUS_CONTENTION, "controller drives data while the part drives or has just driven");
}
