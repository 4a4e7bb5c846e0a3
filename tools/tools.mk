# Tool command lines, included by the top-level Makefile

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

SYNTH = gatesyn
PNR = laypnr -exit -no_splash -threads $(PNR_THREADS)
IMAGE = openroad -exit -no_splash -threads 4

# $(call synthesize,LEVEL)
define synthesize
env LEVEL=$(1) LEVEL_DIR=build/$(1) SYNTH_THREADS=$(SYNTH_THREADS) PARAMETERS="$($(1)_PARAMETERS)" \
  RTL_FILES="$($(1)_RTL)" SDC=$($(1)_SDC) BLACK_BOXES="$($(1)_BLOCKS)" \
  MACRO_LIBS="$(call macro_views,$(1),lib)" MACRO_LEFS="$(call macro_views,$(1),lef)" \
  $(SYNTH) tools/synth.tcl > build/$(1)/1_synth.log 2>&1 || { tail -20 build/$(1)/1_synth.log; exit 1; }
endef

# $(call stage,LEVEL,SCRIPT,INPUT,NAME[,MORE_ENV])
define stage
env LEVEL=$(1) LEVEL_DIR=build/$(1) MACROS="$($(1)_MACROS)" BLOCKS="$($(1)_BLOCKS)" \
  SDC=$($(1)_SDC) FLOW_HOME=$(FLOW_HOME) $(if $(3),STAGE_IN=$(3)) $(5) \
  $(PNR) $(2) > build/$(1)/$(4).log 2>&1 || { tail -20 build/$(1)/$(4).log; exit 1; }
endef

# $(call image,LEVEL,DEF,PNG)
define image
env QT_QPA_PLATFORM=offscreen LEVEL=$(1) LEVEL_DIR=build/$(1) MACROS="$($(1)_MACROS)" BLOCKS="$($(1)_BLOCKS)" \
  DEF=$(2) IMAGE=$(3) $(IMAGE) flow/image.tcl > build/$(1)/image.log 2>&1 || { tail -20 build/$(1)/image.log; exit 1; }
endef

# $(call constraints_matched,LOG) fails where the constraints that a stage read
# named an object that does not exist, or a port of the other direction
define constraints_matched
! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing|is left out)' $(1) || { echo "$(1): a constraint matches nothing"; exit 1; }
endef
