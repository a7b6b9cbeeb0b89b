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
