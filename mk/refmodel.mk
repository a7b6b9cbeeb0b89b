# Reference model: library, unit tests and the forged-ACK run

MODEL_BUILD := build/model
MODEL_CXX ?= g++
MODEL_CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Werror
MODEL_SOURCES := model/ackf_core.cpp model/ackf_frame.cpp model/ackf_traffic.cpp
MODEL_OBJECTS := $(patsubst model/%.cpp,$(MODEL_BUILD)/%.o,$(MODEL_SOURCES))
MODEL_LIBRARY := $(MODEL_BUILD)/libackf_model.a

.PHONY: model-lib model-test forged-rate

model-lib: $(MODEL_LIBRARY)

$(MODEL_BUILD)/%.o: model/%.cpp model/ackf_model.h
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_LIBRARY): $(MODEL_OBJECTS)
	rm -f $@
	ar rcs $@ $^

# unit tests, against vectors from the Python statement of the rules
$(MODEL_BUILD)/model_test: tests/unit/model/model_test.cpp $(MODEL_LIBRARY)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -Imodel $< $(MODEL_LIBRARY) -o $@

model-test: $(MODEL_BUILD)/model_test
	python3 tests/unit/model/kat_vectors.py > $(MODEL_BUILD)/kat_vectors.txt
	$(MODEL_BUILD)/model_test $(MODEL_BUILD)/kat_vectors.txt

# random forged ACKs against a table at rated load, outside CI
FORGED_ACKS ?= 1000000000
FORGED_THREADS ?= 6

$(MODEL_BUILD)/forged_rate: model/forged_rate.cpp $(MODEL_LIBRARY)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -pthread -Imodel $< $(MODEL_LIBRARY) -o $@

forged-rate: $(MODEL_BUILD)/forged_rate
	@mkdir -p runs
	$(MODEL_BUILD)/forged_rate --acks $(FORGED_ACKS) --threads $(FORGED_THREADS) --record runs/forged_rate.md

# the hash, window check and cookie verifier RTL against the model
MODEL_RTL_CHECK_SOURCES := rtl/pkg/ackf_pkg.sv rtl/flow/flow_multiply.sv rtl/flow/flow_hash.sv rtl/flow/window_check.sv \
                           rtl/flow/cookie_verifier.sv tests/unit/model/rtl_check.sv

.PHONY: model-rtl-check
model-rtl-check: $(MODEL_LIBRARY)
	verilator --cc --exe --build -j 2 -Wno-fatal --top-module rtl_check -Mdir $(MODEL_BUILD)/rtl_check \
	  -CFLAGS "-std=c++17 -O1 -I$(CURDIR)/model" $(MODEL_RTL_CHECK_SOURCES) \
	  tests/unit/model/rtl_check.cpp $(CURDIR)/$(MODEL_LIBRARY) -o rtl_check > $(MODEL_BUILD)/rtl_check.log 2>&1 \
	  || { tail -20 $(MODEL_BUILD)/rtl_check.log; exit 1; }
	$(MODEL_BUILD)/rtl_check/rtl_check

# bucket chi-square of candidate hash folds over structured keys, outside CI
$(MODEL_BUILD)/hash_study: model/hash_study.cpp
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_CXX) -std=c++17 -O2 $< -o $@

.PHONY: hash-study
hash-study: $(MODEL_BUILD)/hash_study
	$(MODEL_BUILD)/hash_study

# legitimate segments lost to forged ACKs on live 4-tuples, outside CI
LIVE_FORGERY_FRAMES ?= 4000000

$(MODEL_BUILD)/live_forgery: model/live_forgery.cpp $(MODEL_LIBRARY)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -Imodel $< $(MODEL_LIBRARY) -o $@

.PHONY: live-forgery
live-forgery: $(MODEL_BUILD)/live_forgery
	$(MODEL_BUILD)/live_forgery --frames $(LIVE_FORGERY_FRAMES)

# stash occupancy under the engine's S1 shares during a fill at line rate, outside CI,
# with the release's S1 rules, those of release 1.1 and the current ones, all at the
# current move limit, then the current rules with the reservation given back at S3,
# with an insert granted once without a reservation, and with the server's answers under
# the insert queue's re-lookups and under a re-lookup queue of its own
STASH_STUDY_SEEDS ?= 40
STASH_STUDY_THREADS ?= 4

$(MODEL_BUILD)/stash_study: model/stash_study.cpp $(MODEL_LIBRARY)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -pthread -Imodel $< $(MODEL_LIBRARY) -o $@

# An unchecked give-back and a bounce on a full stash alone must each make the
# full-stash count fire, or that count proves nothing, and a speculative insert must be
# seen to bounce. Answers sent with the ACK's verdict must make a re-lookup late, and a
# re-lookup that does not wait for an insert at the head of the insert queue must miss.
# The answers of both re-lookup rules are reported but not required, since some of their
# re-lookups are discarded at the rated fill.
.PHONY: stash-study
stash-study: $(MODEL_BUILD)/stash_study
	$(MODEL_BUILD)/stash_study --seeds $(STASH_STUDY_SEEDS) --threads $(STASH_STUDY_THREADS) --moves turn --inserts turn --stash-room off
	$(MODEL_BUILD)/stash_study --seeds $(STASH_STUDY_SEEDS) --threads $(STASH_STUDY_THREADS) --moves turn-first --inserts turn
	$(MODEL_BUILD)/stash_study --seeds $(STASH_STUDY_SEEDS) --threads $(STASH_STUDY_THREADS)
	$(MODEL_BUILD)/stash_study --seeds $(STASH_STUDY_SEEDS) --threads $(STASH_STUDY_THREADS) --release count
	$(MODEL_BUILD)/stash_study --seeds $(STASH_STUDY_SEEDS) --threads $(STASH_STUDY_THREADS) --release address
	status=0; $(MODEL_BUILD)/stash_study --seeds 4 --poisson --release unchecked > $(MODEL_BUILD)/stash_unchecked.txt || status=$$?; \
	  tail -1 $(MODEL_BUILD)/stash_unchecked.txt; \
	  if [ $$status -ne 1 ] || ! grep -q 'in use at S8: [1-9]' $(MODEL_BUILD)/stash_unchecked.txt; then \
	    echo "stash study: an unchecked give-back did not show a full stash at S8"; exit 1; fi
	$(MODEL_BUILD)/stash_study --seeds $(STASH_STUDY_SEEDS) --threads $(STASH_STUDY_THREADS) --speculative once
	$(MODEL_BUILD)/stash_study --seeds 4 --poisson --speculative once > $(MODEL_BUILD)/stash_speculative.txt
	tail -1 $(MODEL_BUILD)/stash_speculative.txt
	if ! grep -q 'bounced at S8: [1-9]' $(MODEL_BUILD)/stash_speculative.txt; then \
	  echo "stash study: no speculative insert bounced with Poisson arrivals"; exit 1; fi
	status=0; $(MODEL_BUILD)/stash_study --seeds 4 --poisson --speculative once --bounce full \
	  > $(MODEL_BUILD)/stash_bounce_full.txt || status=$$?; \
	  tail -3 $(MODEL_BUILD)/stash_bounce_full.txt; \
	  if [ $$status -ne 1 ] || ! grep -q 'in use at S8: [1-9]' $(MODEL_BUILD)/stash_bounce_full.txt; then \
	    echo "stash study: a bounce on a full stash alone did not show a full stash at S8"; exit 1; fi
	$(MODEL_BUILD)/stash_study --seeds $(STASH_STUDY_SEEDS) --threads $(STASH_STUDY_THREADS) --answers
	status=0; $(MODEL_BUILD)/stash_study --seeds $(STASH_STUDY_SEEDS) --threads $(STASH_STUDY_THREADS) --require-answers \
	  --answer-delay 0 > $(MODEL_BUILD)/stash_answer_delay0.txt || status=$$?; \
	  tail -1 $(MODEL_BUILD)/stash_answer_delay0.txt; \
	  if [ $$status -ne 1 ] || ! grep -q 're-lookups discarded [1-9]' $(MODEL_BUILD)/stash_answer_delay0.txt; then \
	    echo "stash study: answers with no delay did not make a re-lookup late"; exit 1; fi
	$(MODEL_BUILD)/stash_study --seeds $(STASH_STUDY_SEEDS) --threads $(STASH_STUDY_THREADS) --answers --relookup own-first
	status=0; $(MODEL_BUILD)/stash_study --seeds 4 --poisson --require-answers --relookup own-first --relookup-wait head \
	  > $(MODEL_BUILD)/stash_relookup_head.txt || status=$$?; \
	  tail -1 $(MODEL_BUILD)/stash_relookup_head.txt; \
	  if [ $$status -ne 1 ] || ! grep -q 're-lookups that missed [1-9]' $(MODEL_BUILD)/stash_relookup_head.txt; then \
	    echo "stash study: a re-lookup that passed its held insert did not miss"; exit 1; fi
