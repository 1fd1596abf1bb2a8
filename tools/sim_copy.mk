# $(call sim_copy_run,FOLDER,DEFINES,PLUSARGS) runs the bench in poppy on the RTL copy in FOLDER/rtl
# and writes FOLDER/sim.log. The grade's multiplier is listed too, since the copy may be built
# with MXU_GRADE_1G2.
SIM_COPY_LIST := tools/sim/mxu_top.f

sim_copy_run = sed 's\#^rtl/\#$(1)/rtl/\#' $(SIM_COPY_LIST) > $(1)/sim.f && \
  echo '$(1)/rtl/mxu_multiplier.sv' >> $(1)/sim.f && \
  poppy sim -f $(1)/sim.f --top mxu_tb --threads 1 --cache $(1)/cache $(addprefix -D ,$(2)) $(3) \
    > $(1)/sim.log 2>&1

# $(call one_group_run,FOLDER,DEFINES,PLUSARGS) runs the one-group slot bench in poppy on the RTL
# copy in FOLDER/rtl in place of the main bench, and writes FOLDER/sim.log.
ONE_GROUP_BENCH := tests/slots/one_group_tb.sv

one_group_run = grep -vx 'tb/mxu_tb.sv' $(SIM_COPY_LIST) | sed 's\#^rtl/\#$(1)/rtl/\#' > $(1)/sim.f && \
  echo '$(1)/rtl/mxu_multiplier.sv' >> $(1)/sim.f && \
  echo '$(ONE_GROUP_BENCH)' >> $(1)/sim.f && \
  poppy sim -f $(1)/sim.f --top one_group_tb --threads 1 --cache $(1)/cache $(addprefix -D ,$(2)) $(3) \
    > $(1)/sim.log 2>&1
