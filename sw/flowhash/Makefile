ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/tb/flowhash
CXX ?= g++
CXXFLAGS ?= -O2 -g -std=c++17 -Wall -Wextra

LIBRARY := flowhash.cpp cuckoo.cpp
EXAMPLE := $(ROOT)/tests/cases/flowhash_example.txt

.PHONY: all test
all: $(BUILD)/test_flowhash $(BUILD)/test_cuckoo

$(BUILD)/%: %.cpp $(LIBRARY) flowhash.h cuckoo.h
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -o $@ $< $(LIBRARY)

test: all
	python3 example.py $(EXAMPLE)
	$(BUILD)/test_flowhash $(EXAMPLE)
	$(BUILD)/test_cuckoo
