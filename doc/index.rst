Timaru-PTK
==========

.. toctree::
   :maxdepth: 1

   specification
   interface
   microarchitecture
   units/pixel_in
   units/registration
   units/background
   units/labeler
   units/tracker
   units/track_out
   units/history
   units/registers
   units/bridge
   clocking
   floorplan
   flow
   reference_model
   verification
   design_review
   integration
   eco
