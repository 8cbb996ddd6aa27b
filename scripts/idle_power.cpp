#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "verilated.h"
#include "Vbench.h"
#include "Vbench__Dpi.h"

// NET WORDS
// The probe reports a word of 64 nets whenever one of them changes. A word
// is settled once a time step ends, so that several changes within one
// instant count as one transition or none.
struct Word {
    uint64_t latest = 0;
    uint64_t settled = 0;
    bool dirty = false;
    uint64_t toggles[64] = {};
    uint64_t high[64] = {};
    uint64_t since[64] = {};
};

static std::vector<Word> words;
static std::vector<int> dirty_words;
static bool sampled = false;

void activity_word(int index, long long value) {
    if (index < 0) return;
    if (static_cast<size_t>(index) >= words.size()) words.resize(index + 1);
    Word& word = words[index];
    word.latest = static_cast<uint64_t>(value);
    if (!word.dirty) {
        word.dirty = true;
        dirty_words.push_back(index);
    }
}

void activity_sampled() { sampled = true; }

static std::string plusarg(VerilatedContext& context, const char* name) {
    const std::string prefix = std::string{name} + "=";
    const std::string found = context.commandArgsPlusMatch(prefix.c_str());
    return found.empty() ? found : found.substr(prefix.size() + 1);  // after the leading '+'
}

// Times are kept in simulator ticks
static uint64_t ticks(VerilatedContext& context, const std::string& ns) {
    const double per_ns = std::pow(10.0, -9 - context.timeprecision());
    return static_cast<uint64_t>(std::llround(std::atof(ns.c_str()) * per_ns));
}

// Each bit's high time runs from its last change, clipped to the window
static void settle(Word& word, uint64_t now, uint64_t from, uint64_t to) {
    const bool inside = now > from && now <= to;
    const uint64_t clipped = now < from ? from : (now > to ? to : now);
    for (uint64_t changed = word.latest ^ word.settled; changed; changed &= changed - 1) {
        const int bit = __builtin_ctzll(changed);
        if (inside) word.toggles[bit]++;
        if (word.settled >> bit & 1) word.high[bit] += clipped - word.since[bit];
        word.since[bit] = clipped;
    }
    word.settled = word.latest;
    word.dirty = false;
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vbench>(context.get(), "");

    const std::string counts_file = plusarg(*context, "activity_counts");
    const bool recording = !counts_file.empty();
    uint64_t from = 0, to = 0;
    if (recording) {
        if (plusarg(*context, "activity_from_ns").empty() || plusarg(*context, "activity_to_ns").empty()) {
            std::fprintf(stderr, "activity: both ends of the window are needed\n");
            return 2;
        }
        from = ticks(*context, plusarg(*context, "activity_from_ns"));
        to = plusarg(*context, "activity_to_ns") == "end" ? UINT64_MAX : ticks(*context, plusarg(*context, "activity_to_ns"));
        if (to <= from) {
            std::fprintf(stderr, "activity: the window ends before it starts\n");
            return 2;
        }
    }

    // SIMULATION
    // Reports before the probe's full sample at the window start are dropped,
    // because a word that never changed before then was never reported.
    bool closed = false;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (recording && !closed) {
            if (!sampled) {
                for (int index : dirty_words) words[index].dirty = false;
            } else if (now <= to) {
                for (int index : dirty_words) settle(words[index], now, from, to);
            }
            dirty_words.clear();
        }
        if (!top->eventsPending()) break;
        const uint64_t next = top->nextTimeSlot();
        if (recording && !closed && sampled && next > to) closed = true;
        context->time(next);
    }
    if (!context->gotFinish()) {
        std::fprintf(stderr, "activity: the run stopped with no $finish\n");
        return 2;
    }
    top->final();
    if (!recording) return 0;
    if (sampled && !closed && to == UINT64_MAX) {
        to = context->time();
        closed = true;
    }
    if (!sampled || !closed) {
        std::fprintf(stderr, "activity: the run ended before the window closed\n");
        return 2;
    }

    // COUNTS
    // One line a net in probe order: transitions, then picoseconds high.
    FILE* file = std::fopen(counts_file.c_str(), "w");
    if (!file) {
        std::fprintf(stderr, "activity: can't write %s\n", counts_file.c_str());
        return 2;
    }
    const double ps_per_tick = std::pow(10.0, 12 + context->timeprecision());
    std::fprintf(file, "window %" PRIu64 " %" PRIu64 " %zu\n", static_cast<uint64_t>(from * ps_per_tick),
                 static_cast<uint64_t>(to * ps_per_tick), words.size());
    for (Word& word : words) {
        for (int bit = 0; bit < 64; bit++) {
            uint64_t high = word.high[bit];
            if (word.settled >> bit & 1) high += to - word.since[bit];
            std::fprintf(file, "%" PRIu64 " %.0f\n", word.toggles[bit], high * ps_per_tick);
        }
    }
    std::fclose(file);
    std::printf("activity: window %.3f to %.3f ns recorded\n", from * ps_per_tick / 1000.0, to * ps_per_tick / 1000.0);
    return 0;
}
