# ============================================================================
# dump.py  Dump stream, packet headers and UDP framing
# ============================================================================
import struct
from dataclasses import dataclass

import numpy as np

from .crc import ethernet_fcs, ip_checksum

MAGIC = 0x53434431
COVARIANCE_WORDS = 2628
PORTS = 188
STREAM_WORDS = COVARIANCE_WORDS + PORTS + 2
PACKET_WORDS = 128
PACKETS_PER_CHANNEL = -(-STREAM_WORDS // PACKET_WORDS)
CHANNELS = 4
HEADER_BYTES = 32

FLAG_LAST = 1 << 0
FLAG_CUT = 1 << 1

ETHERTYPE_IPV4 = 0x0800
IP_FLAGS_DF = 0x4000
IP_TTL = 64
IP_PROTOCOL_UDP = 17

ETHERNET_OVERHEAD_BYTES = 14 + 20 + 8 + 4
WIRE_EXTRA_BYTES = 8 + 12


def mac_bytes(text):
    return bytes(int(part, 16) for part in text.split(":"))


def ip_bytes(text):
    return bytes(int(part) for part in text.split("."))


@dataclass
class Network:
    host_mac: str = "02:00:00:00:00:01"
    host_ip: str = "10.0.0.1"
    host_port: int = 16384
    board_mac: str = "02:00:00:00:00:02"
    board_ip: str = "10.0.0.2"
    board_port: int = 16385


@dataclass
class PacketHeader:
    integration: int
    first_sample: int
    length: int
    status: int
    config_tag: int
    channel: int
    flags: int
    index: int
    first_word: int
    count: int
    zero: int = 0

    FORMAT = ">IIIIHHBBHHHI"

    def pack(self):
        return struct.pack(self.FORMAT, MAGIC, self.integration, self.first_sample, self.length,
                           self.status, self.config_tag, self.channel, self.flags, self.index,
                           self.first_word, self.count, self.zero)

    @classmethod
    def unpack(cls, data):
        fields = struct.unpack(cls.FORMAT, data[:HEADER_BYTES])
        if fields[0] != MAGIC:
            raise FrameError("magic 0x%08x" % fields[0])
        return cls(*fields[1:])


class FrameError(Exception):
    pass


# ----------------------------------------------------------------------------
# Stream order
# ----------------------------------------------------------------------------
def packet_layout(index):
    """First stream word and word count of a packet of one channel."""
    first = index * PACKET_WORDS
    return first, min(PACKET_WORDS, STREAM_WORDS - first)


def header_only(header):
    """A cut that finds the next packet unread ends the dump with a packet of
    no words in that packet's place, flagged last and cut."""
    return header.count == 0 and header.flags == FLAG_LAST | FLAG_CUT


def stream(covariance, correlation_x, correlation_y, power_x, power_y):
    """Stream words (STREAM_WORDS, 2) of one channel from its parts."""
    words = np.zeros((STREAM_WORDS, 2), dtype=np.int64)
    words[:COVARIANCE_WORDS] = covariance
    words[COVARIANCE_WORDS:COVARIANCE_WORDS + PORTS // 2] = correlation_x
    words[COVARIANCE_WORDS + PORTS // 2:COVARIANCE_WORDS + PORTS] = correlation_y
    words[STREAM_WORDS - 2] = (power_x, 0)
    words[STREAM_WORDS - 1] = (power_y, 0)
    return words


def encode_words(words):
    return np.asarray(words, dtype=np.int64).astype(">i4").tobytes()


def decode_words(data):
    return np.frombuffer(data, dtype=">i4").astype(np.int64).reshape(-1, 2)


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------
def udp_frame(payload, network, identification):
    udp_length = 8 + len(payload)
    ip_header = bytearray(struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + udp_length,
                                      identification & 0xFFFF, IP_FLAGS_DF, IP_TTL,
                                      IP_PROTOCOL_UDP, 0, ip_bytes(network.board_ip),
                                      ip_bytes(network.host_ip)))
    ip_header[10:12] = struct.pack(">H", ip_checksum(ip_header))
    udp_header = struct.pack(">HHHH", network.board_port, network.host_port, udp_length, 0)
    frame = (mac_bytes(network.host_mac) + mac_bytes(network.board_mac)
             + struct.pack(">H", ETHERTYPE_IPV4) + bytes(ip_header) + udp_header + payload)
    return frame + ethernet_fcs(frame)


def dump_packet(header, words, network, identification):
    return udp_frame(header.pack() + encode_words(words), network, identification)


@dataclass
class DumpPacket:
    header: PacketHeader
    words: np.ndarray
    identification: int


def parse_frame(frame, network):
    """Checks every layer of one dump frame and returns the packet in it."""
    if len(frame) < 14 + 20 + 8 + 4:
        raise FrameError("frame of %d bytes" % len(frame))
    if ethernet_fcs(frame[:-4]) != frame[-4:]:
        raise FrameError("bad FCS")
    body = frame[:-4]
    if body[0:6] != mac_bytes(network.host_mac):
        raise FrameError("destination MAC %s" % body[0:6].hex(":"))
    if body[6:12] != mac_bytes(network.board_mac):
        raise FrameError("source MAC %s" % body[6:12].hex(":"))
    ethertype = struct.unpack(">H", body[12:14])[0]
    if ethertype != ETHERTYPE_IPV4:
        raise FrameError("EtherType 0x%04x" % ethertype)

    ip_header = body[14:34]
    (version, tos, total, identification, fragment, ttl, protocol, _,
     source, destination) = struct.unpack(">BBHHHBBH4s4s", ip_header)
    if version != 0x45:
        raise FrameError("IP version and header length 0x%02x" % version)
    if ip_checksum(ip_header) != 0:
        raise FrameError("bad IP header checksum")
    if total != len(body) - 14:
        raise FrameError("IP total length %d for %d bytes" % (total, len(body) - 14))
    if tos != 0:
        raise FrameError("IP type of service 0x%02x" % tos)
    if fragment != IP_FLAGS_DF:
        raise FrameError("IP flags and fragment offset 0x%04x" % fragment)
    if ttl != IP_TTL:
        raise FrameError("IP TTL %d" % ttl)
    if protocol != IP_PROTOCOL_UDP:
        raise FrameError("IP protocol %d" % protocol)
    if source != ip_bytes(network.board_ip) or destination != ip_bytes(network.host_ip):
        raise FrameError("IP addresses %s to %s" % (".".join(map(str, source)),
                                                    ".".join(map(str, destination))))

    source_port, destination_port, udp_length, udp_checksum = struct.unpack(">HHHH", body[34:42])
    if source_port != network.board_port or destination_port != network.host_port:
        raise FrameError("UDP ports %d to %d" % (source_port, destination_port))
    if udp_length != total - 20:
        raise FrameError("UDP length %d" % udp_length)
    if udp_checksum != 0:
        raise FrameError("UDP checksum 0x%04x" % udp_checksum)

    payload = body[42:]
    if len(payload) < HEADER_BYTES:
        raise FrameError("UDP payload of %d bytes" % len(payload))
    header = PacketHeader.unpack(payload)
    if len(payload) != HEADER_BYTES + 8 * header.count:
        raise FrameError("payload of %d bytes for %d words" % (len(payload), header.count))
    return DumpPacket(header, decode_words(payload[HEADER_BYTES:]), identification)


def packet_wire_seconds(count):
    """Line time of one dump packet on gigabit Ethernet."""
    return (ETHERNET_OVERHEAD_BYTES + WIRE_EXTRA_BYTES + HEADER_BYTES + 8 * count) * 8e-9
