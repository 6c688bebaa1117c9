changed u_lane[0].u_mac_lane.scaled_amplitude[0]
changed u_lane[0].u_mac_lane.scaled_amplitude[1]
changed u_lane[0].u_mac_lane.scaled_amplitude[2]
changed u_lane[0].u_mac_lane.scaled_amplitude[3]
changed u_lane[0].u_mac_lane.scaled_amplitude[4]
changed u_lane[0].u_mac_lane.scaled_amplitude[5]
changed u_lane[0].u_mac_lane.scaled_amplitude[6]
changed u_lane[0].u_mac_lane.scaled_amplitude[7]
changed u_lane[0].u_mac_lane.scaled_amplitude[8]
changed u_lane[0].u_mac_lane.scaled_amplitude[9]
changed u_lane[0].u_mac_lane.scaled_amplitude[10]
changed u_lane[0].u_mac_lane.scaled_amplitude[11]
changed u_lane[1].u_mac_lane.scaled_amplitude[0]
changed u_lane[1].u_mac_lane.scaled_amplitude[1]
changed u_lane[1].u_mac_lane.scaled_amplitude[2]
changed u_lane[1].u_mac_lane.scaled_amplitude[3]
changed u_lane[1].u_mac_lane.scaled_amplitude[4]
changed u_lane[1].u_mac_lane.scaled_amplitude[5]
changed u_lane[1].u_mac_lane.scaled_amplitude[6]
changed u_lane[1].u_mac_lane.scaled_amplitude[7]
changed u_lane[1].u_mac_lane.scaled_amplitude[8]
changed u_lane[1].u_mac_lane.scaled_amplitude[9]
changed u_lane[1].u_mac_lane.scaled_amplitude[10]
changed u_lane[1].u_mac_lane.scaled_amplitude[11]
changed u_lane[2].u_mac_lane.scaled_amplitude[0]
changed u_lane[2].u_mac_lane.scaled_amplitude[1]
changed u_lane[2].u_mac_lane.scaled_amplitude[2]
changed u_lane[2].u_mac_lane.scaled_amplitude[3]
changed u_lane[2].u_mac_lane.scaled_amplitude[4]
changed u_lane[2].u_mac_lane.scaled_amplitude[5]
changed u_lane[2].u_mac_lane.scaled_amplitude[6]
changed u_lane[2].u_mac_lane.scaled_amplitude[7]
changed u_lane[2].u_mac_lane.scaled_amplitude[8]
changed u_lane[2].u_mac_lane.scaled_amplitude[9]
changed u_lane[2].u_mac_lane.scaled_amplitude[10]
changed u_lane[2].u_mac_lane.scaled_amplitude[11]
changed u_lane[3].u_mac_lane.scaled_amplitude[0]
changed u_lane[3].u_mac_lane.scaled_amplitude[1]
changed u_lane[3].u_mac_lane.scaled_amplitude[2]
changed u_lane[3].u_mac_lane.scaled_amplitude[3]
changed u_lane[3].u_mac_lane.scaled_amplitude[4]
changed u_lane[3].u_mac_lane.scaled_amplitude[5]
changed u_lane[3].u_mac_lane.scaled_amplitude[6]
changed u_lane[3].u_mac_lane.scaled_amplitude[7]
changed u_lane[3].u_mac_lane.scaled_amplitude[8]
changed u_lane[3].u_mac_lane.scaled_amplitude[9]
changed u_lane[3].u_mac_lane.scaled_amplitude[10]
changed u_lane[3].u_mac_lane.scaled_amplitude[11]
port ahb_hrdata[8]
port ahb_hrdata[9]
